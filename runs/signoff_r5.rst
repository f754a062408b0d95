Sign-off run on the first routed layout
=======================================

The layout is run r5 (``make route`` at commit d162c08: RTL frozen at ca431ec, outline 623.538
by 138.78 um). The sign-off configuration is ``signoff/surigao_rss.toml`` as committed, run from
the project root.

Two runs were made. The first, with every check at one job, had finished lock, size, design,
structure, equiv and placement after 100 minutes. Its drc check had then run the kit's deck on 6
of the 177 windows that it draws for a die of this size, at several minutes a window, and was
still at the func timing. It was stopped. The second run left drc out and ran the rest at three
jobs. It too was stopped before the end of this pass, with the checks below reported. Neither run
gives a verdict, so the layout is not signed off.

Checks that reported
--------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 110 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  structure    7 of 7 items passed, 183 s
           note: unread inputs that are listed: 10
   PASS  placement    4 of 4 items passed, 259 s
   PASS  grid         7 of 7 items passed, 439 s
   PASS  equiv        6 of 6 items passed, 1049 s
           note: compared only with scan_en = 0
   PASS  crossings    15 of 15 items passed, 1230 s
           note: listed with a reason, and not verified: other/core.core_config.target
   PASS  rtl          6 of 6 items passed, 2774 s
   PASS  coverage     5 of 5 items passed, 3428 s
   PASS  bench        18 of 18 items passed, 3469 s
   PASS  macros       15 of 15 items passed, 3751 s

Timing reports written before the run was stopped
-------------------------------------------------

The slack and electrical checks had not reported, but their reports for the functional mode
were written. At the slow corner three core_clk endpoints miss setup:

.. code-block:: text

   Startpoint: core/order.compared_timestamp[2]$_DFF_P_
   Endpoint: core/order.later_than_last[0]$_DFF_P_
                                          -0.0239   slack (VIOLATED)
   Startpoint: core/order.lookup.result_lane[0]$_DFF_P_
   Endpoint: core/order.lookup.ram.macro
                                          -0.0046   slack (VIOLATED)
   Startpoint: core/order.release_lane[3]$_DFF_P_
   Endpoint: core/queues.candidate_queue[0]$_DFFE_PP_
                                          -0.0024   slack (VIOLATED)

Hold meets at every functional corner (worst +32 ps at SS, +19 ps at TT, +6 ps at FF). The
shift mode's setup at SS meets with +845 ps. Thirty-two pins exceed the 320 ps slew limit at
SS, most of them scan enable pins in the core side of lanes 2 and 3:

.. code-block:: text

   load_slew41700/A                        0.320000    0.400320   -0.080320 (VIOLATED)
   core/lanes[2].buffer.core_side.lane_flushing$_DFFE_PP_/SE    0.320000    0.384954   -0.064954 (VIOLATED)

With extracted parasitics the core clock comes out 46 ps better than the router's global-route
estimate (-70 ps).

In the shift mode at the slow corner two setup paths and at least fifteen hold paths miss.
``scan_en`` reaches each controller's falling-edge ``scan_enable`` flop 462 ps late, because its
input budget of 4 ns leaves less than the half period of ``scan_clk`` before that edge. The hold
misses run from the register domain's configuration words into their core and rx copies: in
shift every domain runs on ``scan_clk``, the register domain's tree is some 300 ps shorter than
the fast domains' trees, and the crossings' hold exceptions of the functional mode are not in the
shift constraints.

.. code-block:: text

   Startpoint: scan_en (input port clocked by scan_clk)
   Endpoint: core_clock_control.scan_enable$_DFF_N_
                                          -0.4616   slack (VIOLATED)
   Startpoint: core/core_config.hold[14]$_DFFE_PP_
   Endpoint: core/core_config.target[14]$_DFFE_PP_
                                          -0.2990   slack (VIOLATED)

Gate-level runs
---------------

Of the 96 runs of the gatesim check (twelve runs of the testbench from four starts, on the
synthesized and on the routed netlist), the eleven that had finished on the routed netlist all
passed (``ipv4_line``, ``ipv6_line`` and ``mixed_sizes``), ``ipv4_line`` from all four starts at
line rate 100.0 with no drops.

DRC windows of the first run
----------------------------

Markers in the six windows that the deck finished, by rule (the check's own count, which leaves
out the rules that stock blocks break, was not reached):

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - V7.M8.AUX.2
     - 3,823
   * - V5.M6.AUX.2
     - 2,537
   * - V4.M5.AUX.2
     - 1,055
   * - V6.M7.AUX.2
     - 725
   * - M4.S.5
     - 692
   * - V2.M3.AUX.2
     - 538
   * - M5.S.5
     - 224
   * - GCUT.AUX.1
     - 37
