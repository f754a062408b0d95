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
