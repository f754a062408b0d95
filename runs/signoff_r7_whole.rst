Whole sign-off runs on run r7 with the timer clocks stopped
===========================================================

The layout is run r7 (``make route`` at commit 59d3701: RTL frozen at ca431ec, outline 623.538 by
138.78 um); the constraints are those of commit 5c11ada, which stop core_clk and rx_clk at the
controllers' output select in shift and capture (``runs/closure.rst``). Nothing else that the
sign-off reads changed between 59d3701 and 5c11ada.

Run w1: cut off
---------------

``signoff run signoff/surigao_rss.toml -j 12 --record`` from a checkout of commit 5c11ada, on a
copy of r7's build folder. The machine it ran on was shut down after about 2 hours 50 minutes,
and the run gave no verdict. The checks that had reported then:

.. code-block:: text

   PASS  lock, size, design (14 of 14), bench (18 of 18), structure, placement,
         coverage (5 of 5), grid, equiv, rtl, gatesim (24 of 24), crossings (15 of 15),
         mutants (8 survivors of 100 drawn), drc (3 of 3), parasitics,
         corners (14 of 14), power (6 of 6, at 3,391 s)
   OPEN  electrical  15 of 19 items passed
   OPEN  slack       44 of 54 items passed

Not reported when it was cut off: lvs, ir, clocks, exceptions, constrained, sdc, macros, routing,
goals, faults, levels and the record. The timing audits of the func and shift constraints at SS
had run for 1 hour 50 minutes and were past three quarters of the ports; those of capture had
not started.

Slack and electrical items in w1, against r7's run at the earlier constraints
(``runs/signoff_r7.rst``):

.. code-block:: text

   setup/shift/SS        -78.2 ps  scan_en to the controllers' scan_en samplers, 2 endpoints
                                   (unchanged)
   hold/shift/SS        -143.4 ps  scan_in[4] to lanes[0].front.engine.active_tuple[19]/SI,
                                   7 endpoints (was -433.0 ps, 45,080 endpoints)
   hold/shift/TT        -113.5 ps  14 endpoints (was -318.5 ps, 45,092)
   hold/shift/FF         -99.9 ps  538 endpoints (was -260.2 ps, 45,221)
   output_hold/shift/SS -208.1 ps  hrdata[17]; 35 of 625 outputs (was -275.3 ps, all 625)
   output_hold/shift/TT -168.1 ps
   output_hold/shift/FF -147.6 ps
   hold/capture/SS       -10.8 ps  haddr to core/registers.data_word, 3 endpoints (unchanged)
   hold/capture/TT        -9.6 ps  10 endpoints
   hold/capture/FF       -15.4 ps  16 endpoints
   electrical            slew at the A1 inputs of the controllers' output gates (_0096_, _0099_),
                         335.6 ps against 320 ps at SS in each mode; port_buffers: 13 scan ports

The functional mode meets setup and hold at every corner, as in r7's first run. What remains in
shift is of two kinds: the hclk domain's held outputs, whose scan_clk tree is some 300 ps shorter
than the other domains' while the output budget counts from scan_clk's mean arrival, and scan
inputs at the first flops of three chains, for the same reason. The trial e2 in ``runs/closure.rst`` closes both by router
rounds under the test-mode constraints, in our own timing; the layout that ``make`` builds does
not take it.

Run w2: whole
-------------

``signoff run signoff/surigao_rss.toml -j 12 --record`` from a checkout of commit dce2fd9 (the
constraints of 5c11ada; the open-item list as it stood there), on r7 as ``make route`` rebuilt it
from the committed files at commit c640926, whose flow inputs equal dce2fd9's: the same netlist
and DEF as r7, 177,748 cells. It started
at 14:35 and ended at 20:44 (22,148 s), with up to about 41 GB in use on the machine; most of the time went to
the three timing audits at SS, two at a time on one core each (2 hours 5 minutes or more
each); ir started only after one of them had ended. Its verdict:

.. code-block:: text

   SIGNOFF FAIL surigao_rss (not signed off): 24 passed; failed: ir, clocks; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

ir and clocks failed because their misses were not yet open items when the run began; they are
now (``signoff/pending``). The checks:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 126 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  bench        18 of 18 items passed, 164 s
   PASS  structure    7 of 7 items passed, 232 s
   PASS  coverage     5 of 5 items passed, 274 s
   PASS  placement    4 of 4 items passed, 286 s
   PASS  grid         7 of 7 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 550 s
   PASS  crossings    15 of 15 items passed, 1821 s
   PASS  rtl          6 of 6 items passed, 1869 s
   PASS  gatesim      24 of 24 items passed, 1888 s
   PASS  lvs          7 of 7 items passed, 2096 s
   PASS  mutants      2 of 2 items passed, 2182 s
   PASS  drc          3 of 3 items passed, 2838 s
   PASS  macros       15 of 15 items passed, 4845 s
   OPEN  electrical   15 of 19 items passed, 5063 s
   PASS  parasitics   3 of 3 items passed, 5063 s
   OPEN  slack        44 of 54 items passed, 5093 s
   PASS  corners      14 of 14 items passed, 5094 s
   PASS  power        6 of 6 items passed, 5684 s
   FAIL  ir           1 of 2 items passed, 14127 s
   PASS  exceptions   3 of 3 items passed, 20765 s
   PASS  constrained  26 of 26 items passed, 20768 s
   FAIL  clocks       26 of 33 items passed, 20769 s
   PASS  sdc          35 of 35 items passed, 20772 s
   PASS  routing      5 of 5 items passed, 22148 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Slack and electrical reported as in w1 (above), item for item. The checks that w1 never reached:

.. code-block:: text

   FAIL  ir     drop/VDD: 10.833 % (at most 3), 75.8 mV at core/lanes[3].buffer.regfile.data_high
                (473.736, 55.584); VSS 1.42 %; VDD at the 196 and VSS at the 138 bump points
   FAIL  clocks slew/func/TT, slew/shift/TT, slew/capture/TT: 78.578 ps (at most 60) at
                core/lanes[0].buffer.read_pointer_crossing.stage[6].bit_sync.stage[0]/CLK;
                271 of 41,618 pins over
                tree/shift, tree/capture: scan_clk drives 2 registers with no tree between
                port_skew/shift/SS/scan_clk: 0.70013 ns (at most 0.5),
                core_clock_control.scan_enable/CLK at 0.01548 ns, mean 0.7156 ns
                port_skew/shift/TT/scan_clk: 0.51877 ns (at most 0.5)
   PASS  exceptions 3 of 3, constrained 26 of 26, sdc 35 of 35, routing 5 of 5, goals 2 of 2
   figures: bench_line_rate_pct=100 bench_drops=0 synth_cells=1.3608e+05 die_area_um2=86535
            core_area_um2=84893 cell_area_um2=29454 wire_length_um=1.8333e+06 power_mw=270.84
            period_ns=0.941 setup_slack_ns=-0.078185 hold_slack_ns=-0.20806

* ir: only the four lanes' data_high regfiles exceed 1.4% (9.69 to 10.83%). In r7's DEF the grid
  has M6-to-M7 and M7-to-M8 vias over each of them for VSS but none for VDD: with the M7 straps at
  a 10.8 um pitch only the VSS strap of the pair crosses those 8.4 um wide macros, while over the
  data_low and side regfiles both do.
* clocks: the 60 ps slew limit at TT binds the tree, so the clock trial's slew aim of 80 ps
  (runs/closure.rst, c6 to k6) cannot be taken as it stands. The scan_en samplers, which take
  the ports' own nets by design, fail both the tree and the port skew items in shift.

``runs/signoff.csv`` holds the figures that this run wrote (``--record``); it is the command's
output, committed as written.

