Partial sign-off runs on run a8
===============================

The layout is run a8 (``make route`` at commit cb47cc3, the layout that ``make`` builds; see
``runs/clock_structure.rst``). Both runs below used a checkout of commit cb47cc3 with a copy of a8's
build folder (synthesized netlist, macro LEF copy, final DEF, GDS, database, netlist and SPEF), each
in an output folder of its own under the build folder's ``signoff``. The open-item list of that
commit no longer held the three clock slew rows, so the clocks check judged the register clock pins
without them.

Timing, drop and clocks
-----------------------

``signoff run signoff/surigao_rss.toml --only electrical,slack,ir,clocks -j 8 --out
build/signoff/a8_partial``, 04:19 to 07:27:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 3343 s
   PASS  slack        54 of 54 items passed, 3357 s
   PASS  ir           2 of 2 items passed, 4105 s
   PASS  clocks       33 of 33 items passed, 11265 s
   figures: period_ns=0.941 setup_slack_ns=0.044199 hold_slack_ns=0.003304 clock_slew_ps=42.406
            ir_drop_pct=2.411 port_skew_ns=0.2639

Setup is met by 44.2 ps at SS (func and capture, lane 2's writer), and hold by 3.3 ps at worst
(shift at FF, the input ``mac1_data[61]`` to its first register in lane 1; 11.5 ps in func at FF).
Static drop is 2.41% (16.9 mV) on VDD and 2.22% on VSS, both at the leaf buffer
``clkbuf_leaf_17__0023_`` of the core_clk tree in the bank channels (2.48% and 2.23% in a6); the
worst macro is lane 2's ``data_high`` regfile at 1.24% on VDD.

The clock slew at TT is at most 42.4 ps, at a ``slot_beat`` register of lane 0, with none of the
41,952 register clock pins over 60 ps (64.3 ps at one pin in the partial run on a5). The trees
reach every register in all three modes, and port skew passes everywhere: in shift 263.9 ps
against 500 ps at SS (the ``scan_enable`` sampler of the rx controller, 236.4 ps against a mean
arrival of 500.3 ps), in func 27.2 ps (core_clk) and 21.8 ps (rx_clk) at SS. So the clock slew rows
that the open-item list held until commit cb47cc3 stay removed.

Layout
------

``signoff run signoff/surigao_rss.toml --only drc,lvs,routing,placement,grid,parasitics,corners,power,macros
-j 5 --out build/signoff/a8_layout``, 05:13 to 07:08, beside the run above:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 155 s
   PASS  grid         7 of 7 items passed, 248 s
   PASS  macros       15 of 15 items passed, 2965 s
   PASS  parasitics   3 of 3 items passed, 3531 s
   PASS  corners      14 of 14 items passed, 3540 s
   PASS  power        6 of 6 items passed, 3578 s
   PASS  lvs          7 of 7 items passed, 3788 s
   PASS  routing      5 of 5 items passed, 6231 s
   PASS  drc          3 of 3 items passed, 6561 s
   figures: placed_cells=180063 cell_area_um2=30048 utilisation_pct=53.41
            wire_length_um=1.9092e+06 router_violations=0 drc_violations=0 power_mw=273.31

Power is 273.3 mW at TT on the ``ipv4_line`` workload in functional mode, 205.8 mW of it in the
macros, whose figures are estimates. LVS here traces metal and vias to the cells' pins, since the
kit has no LVS deck.

Not run on a8
-------------

The checks lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings,
sdc, constrained, exceptions, rebuilt, goals and record were not run on a8. The project's netlist
checks (scan shift, four-state and clock controller simulations on the routed netlist) passed on
a8 in ``make own-checks``. No whole run has been made on a8.
