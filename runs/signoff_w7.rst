Whole sign-off run w7 on the repaired RTL
=========================================

Run w7 is ``make signoff SIGNOFF_THREADS=12`` in a clean checkout of commit 1c001f5, on a build
folder that began empty: it synthesized the RTL, built the layout to GDS, built the hand-off
views, ran the whole sign-off at twelve jobs (the target's default is eight) and then the
project's own checks. It started at 07:04 and ended at 09:55 on the same day. The RTL, the
constraints and the flow are those of the function repairs (``runs/function_repairs.rst``); the
testbench is that of 1c001f5, with the phases that catch mutants 5 and 102 (verification
chapter, Survivors 5 and 102).

Earlier whole runs on the repaired RTL
--------------------------------------

* w4 (commit 614b29e, 114 minutes): SIGNOFF FAIL. The rtl check ended in ERROR because its
  synthesis was killed for memory while a test run shared the machine; gatesim failed on the
  ``registers`` run, as below, before that item had its open row.
* w6 (commit 7881fce): stopped after an hour, once its mutants check showed survivors 5 and 102
  still alive, so that the whole run could be made again with the testbench that catches them.
  Its first 25 checks gave the same verdicts as w7, with mutants at 28 of 30 and 18 of 20.

Rebuild
-------

Synthesis and the flow through placement took 2.5 minutes, ``make route`` ended at 07:12 and
``make handoff`` at 07:14. The layout is t2 again: 179,954 cells, 30,530.8 um2 of cells, 53.98%
utilization, and the rebuilt check found the LEF, both Liberty views and the pin list equal to
those committed from t2.

Sign-off
--------

The sign-off took 2 hours 37 minutes (9,422 s to its last check). The timing audits at SS took
most of it: func and capture side by side from 07:51 to 08:40, then shift alone to about 09:37,
and the routing check after them. Its check lines and verdict, from the run's log:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  size         2 of 2 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 89 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  placement    4 of 4 items passed, 115 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  coverage     5 of 5 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  rtl          6 of 6 items passed, 1026 s
   OPEN  gatesim      23 of 24 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1570 s
   PASS  mutants      2 of 2 items passed, 1630 s
   PASS  crossings    14 of 14 items passed, 1859 s
   PASS  parasitics   3 of 3 items passed, 2152 s
   PASS  electrical   19 of 19 items passed, 2152 s
   PASS  slack        54 of 54 items passed, 2166 s
   PASS  corners      14 of 14 items passed, 2166 s
   PASS  power        6 of 6 items passed, 2189 s
   PASS  lvs          7 of 7 items passed, 5337 s
   PASS  ir           2 of 2 items passed, 5617 s
   PASS  macros       15 of 15 items passed, 5618 s
   PASS  exceptions   3 of 3 items passed, 8554 s
   PASS  constrained  26 of 26 items passed, 8556 s
   PASS  clocks       33 of 33 items passed, 8557 s
   PASS  sdc          35 of 35 items passed, 8558 s
   PASS  routing      5 of 5 items passed, 9422 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

   SIGNOFF OPEN surigao_rss (not signed off): 28 passed; open: gatesim; not applicable:
   frozen, antenna, levels, faults, record

Its main figures (the run's report.json; ``runs/signoff.csv`` holds those that ``--record``
wrote):

.. code-block:: text

   setup slack, worst        +11.3 ps   func and capture at SS
   hold slack, worst          +7.3 ps   shift at FF
   clock slew at TT          44.2 ps    at most, against 60 ps
   port skew                260.1 ps    against 500 ps
   static IR drop           VDD 1.46% (10.2 mV), VSS 1.55% (10.9 mV)
   power at TT              274.7 mW    on ipv4_line; macros 205.9, clock 24.4, leakage 3.2 mW
   DRC                      0 violations; 321,922 markers in rules that stock blocks break too
   wire length              1,910,165 um
   bench                    18 of 18 runs; drops 0, line rate 100%
   coverage                 lines 100%, branches 100% (main testbench alone 98.3% and 97.7%)
   mutants                  29 of 30 (96.7%) of all, 19 of 20 (95.0%) of control, all by the
                            main testbench; survivors 9 and 99
   equivalence              RTL to netlist and synthesized to routed netlist: every output,
                            register, clock, reset and macro input proved equal (scan_en at 0)

The open check: gatesim
-----------------------

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 1360 s
         fail final/test=registers,seed=8: fails from seed1, seed2, seed3, ones: BENCH FAIL
         (22792 errors), after: ERROR 28324.613 ns: hreadyout low in an IDLE data phase before
         the transfer to 0x000

All twelve runs pass on the synthesized netlist, and eleven on the routed one. The ``registers``
run ends with a shift phase that reads registers and sends frames with ``scan_en`` at 1; the
RTL has no scan multiplexers and serves it, but in the scanned netlist every flop then takes its
scan input, as scan shift must (``runs/signoff_w3.rst``). The fault is the testbench's
expectation; the run stays as it is, and the item is the open row
``surigao_rss:gatesim:final/test=registers,seed=8`` of ``signoff/pending``. The longer
``core_reset`` and ``truncation`` runs of this testbench pass on both netlists from all four
starting states.

Own checks
----------

.. code-block:: text

   measure-area           PASS  179,954 cells, 53.98%, SLVT 10.38%
   measure-clocks         FAIL  insertion over 350 ps: func core 364.9, rx 375.1; capture core
                                363.1, rx 373.7; shift core 532.7 and rx 543.4 on scan_clk,
                                rx 362.6 on rx_clk; skew passes (61.9 and 36.4 ps)
   netlist-sim            PASS  scan shift through 8 chains, four-state check, clock controllers
                                (3 seeds, 20 captures per fast domain each, 0 errors)
   final-floorplan-check  PASS  66 items

``make signoff`` therefore failed, with ``make signoff failed: own-checks``. The insertion miss
is the row ``own:clock_insertion`` of ``signoff/pending`` (``runs/clock_structure.rst``).
