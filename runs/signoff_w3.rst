Whole sign-off run w3 on run a8
===============================

Run w3 is ``make signoff`` in a clean checkout of commit 2d0808f, on a machine that had no build
folder: it synthesized the RTL, built the layout to GDS, built the hand-off views, ran the whole
sign-off at twelve jobs (``make signoff SIGNOFF_THREADS=12``; the target's default is eight) and
then the project's own checks. It started at 14:07 and ended at 17:21 on the same day.

Rebuild
-------

``make route`` took 7 minutes 52 seconds from the empty build folder and ``make handoff`` about 2
minutes. The layout is run a8 again: 180,063 cells, 30,048.2 um2 of cells, 53.41% utilization,
and the LEF, both Liberty views, the pin list and the pin order built from it were equal byte for
byte to those committed from a8 (commit f0e0090). The flow's inputs at 2d0808f equal those of
commit cb47cc3, at which a8 was built.

Sign-off
--------

The sign-off itself took 3 hours 4 minutes (10,563 s to its last check), with up to about 37 GB in
use. Most of it went to the three timing audits at SS, which ran on one core each (func and shift
together, 57 minutes each, then capture, about 60 minutes), and to the routing check after them.
Its check lines and verdict:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  size         2 of 2 items passed, 43 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 75 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  coverage     5 of 5 items passed, 156 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  rtl          6 of 6 items passed, 1014 s
   FAIL  gatesim      23 of 24 items passed, 1073 s
   PASS  mutants      2 of 2 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 1437 s
   PASS  power        6 of 6 items passed, 1591 s
   PASS  macros       15 of 15 items passed, 1594 s
   PASS  crossings    15 of 15 items passed, 1678 s
   PASS  ir           2 of 2 items passed, 1950 s
   PASS  parasitics   3 of 3 items passed, 1985 s
   PASS  electrical   19 of 19 items passed, 1986 s
   PASS  slack        54 of 54 items passed, 1996 s
   PASS  corners      14 of 14 items passed, 1996 s
   PASS  lvs          7 of 7 items passed, 2048 s
   PASS  exceptions   3 of 3 items passed, 9415 s
   PASS  constrained  26 of 26 items passed, 9418 s
   PASS  clocks       33 of 33 items passed, 9418 s
   PASS  sdc          35 of 35 items passed, 9420 s
   PASS  routing      5 of 5 items passed, 10563 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

   SIGNOFF FAIL surigao_rss (not signed off): 28 passed; failed: gatesim; not applicable:
   frozen, antenna, levels, faults, record

Its main figures (report.json of the run; ``runs/signoff.csv`` holds those that ``--record``
wrote):

.. code-block:: text

   setup slack, worst        +44.2 ps   func and capture at SS
   hold slack, worst          +3.3 ps   shift at FF (func +11.5 ps, capture +8.8 ps at FF)
   clock slew at TT          42.4 ps    at most, against 60 ps
   port skew                263.9 ps    in shift, against 500 ps
   static IR drop           VDD 2.41% (16.9 mV), VSS 2.22% (15.5 mV)
   power at TT              273.3 mW    on ipv4_line; macros 205.8, clock 24.7, leakage 3.2 mW
   DRC                      0 violations; 321,924 markers in rules that stock blocks break too
   router violations        0
   wire length              1,909,239 um, 2,078,990 vias
   bench                    18 of 18 runs; drops 0, line rate 100%
   coverage                 lines 100%, branches 100% (main testbench alone 98.3% and 97.5%)
   mutants                  96.7% of all, 95.0% of control (survivors 9 and 99)

These equal the partial runs on a8 (``runs/signoff_a8.rst``) wherever both ran.

The failed check: gatesim
-------------------------

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 1073 s
         fail final/test=registers,seed=8: fails from seed1, seed2, seed3, ones: BENCH FAIL
         (21535 errors), after: ERROR 28324.613 ns: hreadyout low in an IDLE data phase before
         the transfer to 0x000

The ``registers`` run of the main testbench ends with a shift phase (verification chapter, Runs):
with every clock stopped it sets ``test_mode`` and ``scan_en`` to 1, restarts the clocks, reads
``ID``, ``STATUS`` and ``TABLE255`` on ``scan_clk`` and sends two frames per lane. On the RTL, which
has no scan multiplexers, the block works in that phase as in functional mode, and the run passes
there (bench check). In the scanned netlist every flop takes its scan input while ``scan_en`` is 1,
as scan shift must, so the register port and the records carry shifted state: the first error is at
the first register access of the phase, at 28,324.6 ns, and the later checks of the run fail with
it. The run's log shows no error before the phase, and the same run passes on the synthesized
netlist, which has no scan multiplexers either (item ``synth/test=registers,seed=8``). The phase was
added to the testbench after the last gate-level run before this one (w2, 24 of 24), so no earlier
run could show it.

The fault lies in the testbench's expectation, not in the design. The run stays as it is, and
the item is a row of ``signoff/pending`` from commit 9882240 on; the verification chapter lists it
under Limits. The run was made before that row existed, so its verdict is FAIL; with the row,
``signoff run --only gatesim`` gives the item as open (below).

Own checks
----------

.. code-block:: text

   measure-area           PASS  180,063 cells, 53.41%, SLVT 9.87%
   measure-clocks         FAIL  insertion over 350 ps: func core 360.8, rx 393.4; capture core
                                359.0, rx 399.8; shift core 533.5 and rx 559.2 on scan_clk, rx
                                timer flops 358.8 on rx_clk; skew passes (66.6 and 41.2 ps)
   netlist-sim            PASS  scan shift through 8 chains, four-state check, clock controllers
                                (3 seeds, 20 captures per fast domain each, 0 errors)
   final-floorplan-check  PASS  66 items

``make signoff`` therefore ended with exit 2. The insertion miss is the row
``own:clock_insertion`` of ``signoff/pending`` (``runs/clock_structure.rst``).
