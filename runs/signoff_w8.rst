Whole sign-off run w8 on the queue rule
=======================================

Run w8 is ``make signoff SIGNOFF_THREADS=12`` in a clean checkout of commit e8d281e, on a build
folder that began empty. The RTL is that of 6881cfa (one record in flight per queue for every
lane, the completion taken in the cycle of the last word, the rejoin bound cleared whenever no
lane is in ordering; ``runs/queue_rule.rst``), and the testbench that of 8af5707 with the sizes of
the sign-off's parts set in 6881cfa. It started at 14:16 and ended at 17:17 on the same day.

A first attempt on the same commit was killed after 22 minutes: the Murphi models ran beside it,
and the machine ran out of memory in the sign-off's own process after its equivalence check. Its
rebuilt, bench, coverage and equivalence checks had passed with the same figures as below.

Rebuild
-------

The layout rebuilt to GDS by 14:23 and the hand-off views by 14:24. It is the layout of t5:
178,629 cells, 30,427.5 um2 of cells, 53.86% utilization, SLVT 11.53%, and the rebuilt check
found the LEF, both Liberty views and the pin list equal to those committed in 6f2e220.

Sign-off
--------

The sign-off took 2 hours 48 minutes (10,068 s to its last check). Its check lines and verdict,
from the run's log:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  bench        18 of 18 items passed, 87 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  coverage     5 of 5 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 230 s
   OPEN  gatesim      23 of 24 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 1590 s
   PASS  crossings    14 of 14 items passed, 1638 s
   PASS  mutants      2 of 2 items passed, 1700 s
   PASS  rtl          7 of 7 items passed, 1849 s
   PASS  parasitics   3 of 3 items passed, 2429 s
   PASS  electrical   19 of 19 items passed, 2429 s
   FAIL  slack        53 of 54 items passed, 2440 s
   PASS  corners      14 of 14 items passed, 2440 s
   PASS  lvs          7 of 7 items passed, 2502 s
   PASS  power        6 of 6 items passed, 6191 s
   PASS  macros       15 of 15 items passed, 6192 s
   PASS  ir           2 of 2 items passed, 6509 s
   PASS  exceptions   3 of 3 items passed, 9260 s
   PASS  constrained  26 of 26 items passed, 9264 s
   PASS  clocks       33 of 33 items passed, 9264 s
   PASS  sdc          35 of 35 items passed, 9266 s
   PASS  routing      5 of 5 items passed, 10068 s
   PASS  goals        4 of 4 items passed, 0 s

   SIGNOFF FAIL surigao_rss (not signed off): 26 passed; failed: slack; open: gatesim

Lock, frozen, antenna, levels, faults and record were not applicable. The main figures, from the
run's report.json:

.. code-block:: text

   setup slack, worst        +16.0 ps   func and capture at SS
   hold slack, worst          -1.7 ps   shift at FF (+12.7 ps func and capture at FF)
   clock slew at TT          41.8 ps    at most, against 60 ps
   port skew                254.5 ps    against 500 ps
   static IR drop           VDD 1.68% (11.7 mV), VSS 1.49% (10.4 mV)
   power at TT              280.3 mW    on ipv4_line; macros 206.2, clock 25.0, leakage 3.3 mW
   DRC                      0 violations; 320,925 markers in rules that stock blocks break too
   wire length              1,876,341 um
   bench                    18 of 18 runs; drops 0, line rate 100%
   coverage                 lines 100%, branches 100%
   mutants                  96.7% of all, 95.0% of control, by the main testbench alone;
                            survivors 10 and 99

Survivor 10 is the condition that was 9 in w7 (``rtl/toeplitz_hash.sv`` line 110, ``!rst_n``
stuck at 0 in the logic of ``busy``); the draw moved with ``queue_state``.

The failed check: slack
-----------------------

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 2440 s
         fail hold/shift/FF: -0.001663 ns (at least 0), mac3_data[75] to
         core/lanes[3].front.in_data[75]$_DFF_P_/D; 3 of 94587 endpoints miss, by 0.003814 ns in all

The three endpoints are lane inputs in shift, where ``scan_clk`` reaches the rx domain's flops
through the route from the west-edge pin, the test clock point and the rx tree (575 ps at SS in
the own measurement). The router's timing round under the shift constraints repaired hold with a
margin of 10 ps on its own extraction and left these paths 1.7 ps short at the sign-off's. Layout
t2 met the same check by 7.3 ps. A wider hold margin in that round, or an ECO on the routed
database, was not tried in this session; the miss is the row
``surigao_rss:slack:hold/shift/FF`` of ``signoff/pending``.

The open check: gatesim
-----------------------

``final/test=registers,seed=8`` fails from all four starting states (6,343 errors, the first at
28,349.6 ns: AHB read of 0x000 got ERROR), from its shift phase on, as in w3, w4 and w7: the phase
expects functional behaviour with ``scan_en`` at 1. The other 23 items pass, among them the
``ipv4_line``, ``truncation`` and ``lane_enable`` runs with their new parts, on both netlists.

Own checks
----------

.. code-block:: text

   measure-area           PASS  178,629 cells, 53.86%, SLVT 11.53%
   measure-clocks         FAIL  insertion over 350 ps: func rx 382.6 (core 345.4 passes);
                                capture rx 380.7 (core 343.4); shift core 538.5 and rx 575.1 on
                                scan_clk, rx 365.1 on rx_clk; skew passes (57.9 and 38.7 ps)
   netlist-sim            PASS  scan shift through 8 chains, four-state check, clock controllers
   final-floorplan-check  PASS  66 items

``make signoff`` failed with ``make signoff failed: sign-off own-checks``.
