Whole sign-off run w9 on layout t6
==================================

Run w9 is ``make signoff SIGNOFF_THREADS=12`` in a clean checkout of commit 029ed2f, on a build
folder that began empty. The RTL is that of 6881cfa, and the layout is t6: the router's timing
rounds read each mode's constraints after extracting the wires, the step after the clock tree
reads them after estimating the placed wires, and ``scan_clk``'s route begins with a buffer beside
its pin and runs at twice the spacing on M6 and M7 (``runs/layout_t6.rst``). It started at 20:54
and ended at 00:11 on the next day.

Rebuild
-------

The layout rebuilt to GDS by 21:04 and the hand-off views by 21:05. It is layout t6: 176,358
cells, 30,089.4 um2 of cells, 53.46% utilization, SLVT 9.34%, and the rebuilt check found the
LEF, both Liberty views and the pin list equal to those committed in c8f0626.

Sign-off
--------

The sign-off took 10,856 s to its last check. Its check lines and verdict, from the run's log:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  bench        18 of 18 items passed, 96 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  design       14 of 14 items passed, 158 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  coverage     5 of 5 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  crossings    14 of 14 items passed, 967 s
   PASS  rtl          6 of 6 items passed, 1225 s
   OPEN  gatesim      23 of 24 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1851 s
   PASS  mutants      2 of 2 items passed, 1852 s
   PASS  lvs          7 of 7 items passed, 2229 s
   PASS  power        6 of 6 items passed, 2285 s
   PASS  macros       15 of 15 items passed, 2286 s
   PASS  ir           2 of 2 items passed, 2595 s
   PASS  parasitics   3 of 3 items passed, 2699 s
   PASS  electrical   19 of 19 items passed, 2699 s
   PASS  slack        54 of 54 items passed, 2712 s
   PASS  corners      14 of 14 items passed, 2712 s
   PASS  exceptions   3 of 3 items passed, 9949 s
   PASS  constrained  26 of 26 items passed, 9951 s
   PASS  clocks       33 of 33 items passed, 9952 s
   PASS  sdc          35 of 35 items passed, 9953 s
   PASS  routing      5 of 5 items passed, 10856 s
   PASS  goals        4 of 4 items passed, 0 s

   SIGNOFF OPEN surigao_rss (not signed off): 27 passed; open: gatesim; not applicable: lock,
   frozen, antenna, levels, faults, record

Lock, frozen, antenna, levels, faults and record were not applicable. The rtl check listed six
items where w8 listed seven, all passed. The main figures, from the run's report.json:

.. code-block:: text

   setup slack, worst        +20.1 ps   func and capture at SS
   hold slack, worst          +8.4 ps   capture at FF; shift +9.7 ps and func +12.0 ps at FF;
                                        +31.3 to +33.2 ps at SS
   clock slew at TT          47.0 ps    at most, against 60 ps
   port skew                250.9 ps    against 500 ps
   static IR drop           VDD 1.68% (11.8 mV), VSS 1.49% (10.4 mV)
   power at TT              279.5 mW    on ipv4_line; macros 206.2, clock 24.9, leakage 3.2 mW
   DRC                      0 violations; 320,239 markers in rules that stock blocks break too
   wire length              1,858,132 um
   bench                    18 of 18 runs; drops 0, line rate 100%
   coverage                 lines 100%, branches 100% (main testbench alone 98.3% and 97.7%)
   mutants                  96.7% of all, 95.0% of control, by the main testbench alone;
                            survivors 10 and 99

The slack check passes all 54 items: hold in shift at FF, which missed by 1.7 ps at three lane
inputs in w8, is met by 9.7 ps, and the row ``surigao_rss:slack:hold/shift/FF`` is gone from
``signoff/pending``.

The open check: gatesim
-----------------------

``final/test=registers,seed=8`` fails from all four starting states (6,354 errors, the first at
28,349.6 ns: AHB read of 0x000 got ERROR), from its shift phase on, as in w3, w4, w7 and w8: the
phase expects functional behaviour with ``scan_en`` at 1. The other 23 items pass.

Own checks
----------

.. code-block:: text

   measure-area           PASS  176,358 cells, 53.46%, SLVT 9.34%
   measure-clocks         FAIL  insertion over 350 ps: func rx 385.4 (core 341.7 passes);
                                capture rx 383.5 (core 339.8); shift core 480.4 and rx 523.6 on
                                scan_clk, rx 363.5 on rx_clk; skew passes (53.2 and 39.8 ps)
   netlist-sim            PASS  scan shift through 8 chains, four-state check, clock controllers
   final-floorplan-check  PASS  66 items

``make signoff`` failed with ``make signoff failed: own-checks``, on the clock measurement alone,
whose misses are the row ``own:clock_insertion`` of ``signoff/pending``. The run took 3 hours 17
minutes from the empty build folder to the last own check. Against the figures listed at release
1.0 and in w8, every insertion figure is earlier: shift 480.4 and 523.6 ps against 533.5 and
559.2 ps (release 1.0) and 538.5 and 575.1 ps (w8).
