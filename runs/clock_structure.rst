Clock structure in the default flow
===================================

The runs below build the clock structure of the specification's floorplan chapter into the
layout that ``make`` builds, on the 623.538 by 138.78 um outline. a1 and a2 use the RTL frozen at
ca431ec with the clock selects as kit cells (commit 359dc13); a3 and later also take the lane
front change of commit ded46d4. Clock figures are the project's own measurement
(``make measure-clocks``) at SS without derates; timing figures are own timing (``make
own-timing``) on the flow's extraction. Neither is the sign-off.

Selects and case analysis
-------------------------

Synthesis had built each controller's output select as one OA222 whose consensus term still passed
the functional clock, so the test-mode constraints stopped the timer clocks at pins found by net
name. With the selects instantiated as an inverter and an AO222 (``clock_select``), the
constraints set only ``test_mode``. On the synthesized netlist of commit 359dc13 the clocks that
reach the register clock pins and the select outputs are:

.. code-block:: text

   func:    core_clk 30486  rx_clk 12552  hclk 1272       select Y: core_clk, hclk
   shift:   scan_clk 44294  core_clk 10  rx_clk 10         select Y: scan_clk, scan_clk
   capture: core_clk 30486  rx_clk 12552  scan_clk 1276    select Y: core_clk, scan_clk

In shift, core_clk and rx_clk reach only the controllers' own timer registers, which take the pin
ahead of the select; no functional clock passes a select in either test mode.

Runs
----

a1 (commit af7c433): test clock point, routes of ``scan_clk`` and ``hclk``, a tree of BUFx12f
to BUFx24 with a 60 ps slew aim and upper nets on M6 and M7, M7 straps at 5.4 um, and the timing
rounds under the shift, capture and functional constraints after routing. The route closed with
no violation. Two findings:

* own timing in shift missed setup by 1,388 ps at both ``scan_en`` samplers: they sat at the test
  clock point but took ``scan_en`` from the scan flops' enable tree, 1.77 ns after the pin;
* 160 register clock pins were over 60 ps of slew at TT, up to 142 ps. The worst leaf net carried
  three regfile clock pins 30 um away besides 36 registers, hung there after the tree was built.

a2 (commit f8419e8): ``scan_en`` reaches the samplers on a route of its own beside ``scan_clk``'s,
and each macro clock pin gets a buffer of its own fed from the net ahead of the nearest leaf
buffer. Own timing met every mode at SS and FF. 35 clock pins stayed over 60 ps at TT, all of
them clock gates (67.9 ps at most).

a3 (commit 0aaf078, lane front change): the same flow on the new netlist. The clock figures are
in the table below. The run was overtaken by a change of the pin scripts while its last stages
ran, and its final database lacks the timing rounds, so only its clock figures are used.

.. list-table:: Clock figures at SS, ps (own measurement)
   :header-rows: 1

   * - Run
     - core_clk func
     - core skew
     - rx_clk func
     - rx skew
     - core_clk shift
     - rx_clk shift
   * - r7 (earlier layout)
     - 433
     - 108.4
     - 457
     - 89.3
     - 808
     - 838
   * - k6 (earlier trial)
     - 371.8
     - 65.3
     - 412.7
     - 67.8
     - 534.5
     - 578.7
   * - a1
     - 371.0
     - 56.3
     - 426.1
     - 87.4
     - 542.6
     - 593.0
   * - a2
     - 356.3
     - 45.5
     - 412.9
     - 73.3
     - 527.6
     - 579.2
   * - a3
     - 348.8
     - 52.3
     - 390.7
     - 35.0
     - 519.7
     - 556.3
   * - a4
     - 348.7
     - 52.2
     - 390.8
     - 35.0
     - 519.6
     - 556.4
   * - a5
     - 364.0
     - 69.3
     - 392.5
     - 37.3
     - 538.5
     - 561.1
   * - a6
     - 353.4
     - 58.8
     - 392.6
     - 36.6
     - 525.9
     - 558.7
   * - a7
     - 374.4
     - 78.4
     - 391.0
     - 38.0
     - 562.6
     - 573.8
   * - a8
     - 360.8
     - 66.6
     - 393.4
     - 37.6
     - 533.5
     - 559.2

Tree settings and a trunk, at the tree step
-------------------------------------------

On a3's placement, the tree step alone was run again with other settings and measured with
estimated wires (the routed figures come out 5 to 20 ps later):

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - core_clk
     - rx_clk
   * - a3
     - slew aim 60 ps (default flow)
     - 353.3, skew 58.6
     - 394.8, skew 37.7
   * - e1
     - slew aim 50 ps
     - 333.1, skew 39.4
     - 403.3, skew 48.4
   * - e2
     - root cell BUFx24, 70 um between tree cells
     - 405.1, skew 61.9
     - 472.0, skew 54.4
   * - e3
     - slew aim 40 ps
     - 354.7, skew 60.9
     - 396.0, skew 50.4
   * - e5
     - scripted trunk (root, two branches, four taps at mid-height), builder finds its roots
     - 417.2, skew 41.0
     - 454.6, skew 35.8
   * - e6
     - the same trunk, builder given the tap nets and the gated nets
     - 165 to 504
     - 166 to 544

No setting moved both trees by more than the spread between otherwise equal runs (about 20 ps).
In a3 the latest rx register's clock passed eleven buffers: from the root beside the controllers
the tree went 230 um east, 58 um south and 66 um back west to a lane buffer 173 um from the root,
at 20 to 52 ps a stage. The scripted trunk of commit 6bc3b68 was meant to shorten that way. Left
to find its roots, the builder built over it (16 levels); given the tap nets, it built trees of
two or three levels below each tap but left the 2,712 gated nets unbalanced against them, as its
own notes warn. The trunk was removed again (commit caf5a63).

a4 and a5
---------

a4 (commit caf5a63, the trunk trial removed) rebuilt the layout from synthesis with the timing
rounds. Own timing met setup and hold in every mode at SS and FF. The shift round inserted 5,357
hold buffers and the capture round none. Its clock paths at SS, without derates, give the
segments of the specification's insertion budget:

.. code-block:: text

   core_clk  pin 0, select C2 57.3, root buffer 98.4, ICG 303.2 (slew 109.6), register 348.7
   rx_clk    pin 0, select C2 61.1, root buffer 88.8, eleven buffers, register 390.8
   shift     root buffer 269.2 (core) and 254.2 (rx): the scan_clk route and scan gate add
             about 170 ps ahead of the select

The review of the clock structure (C1 in the design review chapter) found that repair after the
tree had taken five of the sixteen scan port buffers away in a3. a5 (commit 5bf2430) keeps them.
Its tree came out 15 ps later at the latest core register than a4's, from the same tree settings,
which is the spread between routes of one placement. Own figures of a5:

* own timing meets every mode at SS and FF: func setup +20.6 ps (core_clk), +74.8 ps (rx_clk),
  +514.6 ps (hclk), hold +30.8 ps at SS and +13.1 ps at FF; shift setup +158.2 ps, hold +30.8 ps
  at SS and +13.1 ps at FF; capture as func;
* the shift round inserted 5,285 hold buffers and the capture round 3,499; the route closed with
  no violation; 184,578 cells, 30,536 um2 of cells, 53.99% utilization, 9.07% SLVT;
* insertion 364.0 ps (core_clk) and 392.5 ps (rx_clk) in func, 538.5 and 561.1 ps on scan_clk in
  shift; skew 69.3 and 37.3 ps, within 80 ps in every mode;
* the scan shift, four-state and clock controller simulations on the routed netlist and the
  floorplan check (66 items) pass.

The shift round still inserts some 5,300 hold buffers. The shift hold misses before the round
(a2's database before the rounds, at FF: -83.4 ps worst) lie at the lane fronts' ``in_data`` and ``in_side``
registers, which take held mac inputs. Their budget counts from scan_clk's mean arrival over all
registers (about 506 ps), while the rx registers take scan_clk at 521 to 556 ps: the rx tree is
some 35 ps later than the core tree, and in shift the two share one clock.

Sign-off runs on a2 and a5
--------------------------

``signoff run --only clocks,ir,electrical`` on a2 (a copy of a2's build at commit f8419e8, -j 4)
was stopped after ir and electrical had reported, to free the machine for a5:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 3196 s
           fail pending/drop/VDD: nothing fails under the pending row surigao_rss:ir:drop/VDD
   FAIL  electrical   19 of 20 items passed, 3204 s
           fail pending/*: nothing fails under the pending row surigao_rss:electrical

Both fail only on their open-item rows, which no longer have a miss under them: the VDD drop is
1.48% (10.4 mV) and the VSS drop 1.38%, against 3%, with the M7 straps at 5.4 um, and every slew,
capacitance and port buffer item passes.

``signoff run --only clocks,ir,electrical,slack -j 8`` on a5 (a copy of a5's build at commit
ffb553f, whose layout inputs equal 5bf2430's), started at 23:15:

.. code-block:: text

   FAIL  slack        54 of 64 items passed, 3870 s
           fail pending/setup/shift/SS: nothing fails under the pending row ... remove the row
           (and the same for the other nine slack rows of shift and capture)
   FAIL  ir           2 of 3 items passed, 4172 s
           fail pending/drop/VDD: nothing fails under the pending row surigao_rss:ir:drop/VDD
   OPEN  electrical   16 of 19 items passed, 3856 s
           fail slew/func/SS: 3 pins over; worst select_far_buffer24873/A 0.3587 ns (at most 0.32),
           load_slew38594/A 0.3586 ns (at most 0.32)
           (the same in shift and capture)

Setup, hold, recovery, removal, gating and pulse width pass in every mode at every corner, so
every slack row and the drop row are taken off the open items. Static drop on a5, by class of
instance (the worst node of each):

.. list-table::
   :header-rows: 1

   * - Class
     - VDD
     - VSS
   * - standard cells
     - 2.48% (17.4 mV), a core_clk leaf buffer in a bank channel at (333.1, 21.9) um
     - 2.18% (15.3 mV), a core_clk leaf buffer at (278.1, 72.4) um
   * - regfiles, data_high
     - 1.24%
     - 0.86%
   * - regfiles, side
     - 1.03%
     - 1.03%
   * - regfiles, data_low
     - 0.82%
     - 1.09%
   * - lookup table
     - 0.79%
     - 0.94%
   * - banks
     - 0.53%
     - 0.60%

The drop rose from a2's 1.48% to 2.48% with the same grid; the worst nodes moved from the
macros to the strongest leaf buffers of the core tree, which sit in the bank channels, where the
macro grid leaves fewer straps. It is 0.52 points inside the limit. The three slew misses lie on
one test_mode net: an INVx1 that placement repair put in drove the far select buffer 200 um away.
test_mode is a constant in every mode, so no timing repair looked at its slew; commit 0080816
sizes the buffers and inverters of test_mode's tree to x4 and keeps them.

a6
--

a6 (commit ea62ab4) keeps every buffer and inverter of test_mode's tree, all of them x4 or larger
at the tree step (nine cells), from the later sizing that had made one of them an INVx1 in a5. A
first attempt (commit 0080816) also sized the selects' own inverters and stopped the tree step,
because the SLVT step swaps those after it (ODB-0368). Own figures of a6:

* own timing meets every mode at SS and FF: func setup +25.5 ps (core_clk), +73.9 ps (rx_clk),
  +511.4 ps (hclk), hold +30.9 ps at SS and +13.1 ps at FF; shift setup +143.0 ps, hold +13.1 ps at
  FF;
* insertion 353.4 ps (core_clk) and 392.6 ps (rx_clk) in func, 525.9 and 558.7 ps in shift; skew
  58.8 and 36.6 ps;
* the shift round inserted 5,300 hold buffers and the capture round 3,534; the route closed with
  no violation.

``signoff run --only electrical,slack,ir -j 6`` on a6 (a copy of a6's build at commit 4ac38a6,
whose layout inputs equal ea62ab4's), 01:01 to 02:11:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 4138 s
           fail pending/*: nothing fails under the pending row surigao_rss:electrical
   FAIL  ir           2 of 3 items passed, 4139 s
           fail pending/drop/VDD: nothing fails under the pending row surigao_rss:ir:drop/VDD
   FAIL  slack        54 of 64 items passed, 4147 s
           fail pending/...: nothing fails under the pending row (the ten rows of shift and capture)
   figures: setup_slack_ns=0.037879 hold_slack_ns=0.011219

Every item fails only on an open-item row that the worktree of that commit still held; the rows
are removed. The worst slew is 247.8 ps in shift at SS against 320 ps. Drop on a6 is 2.48% on VDD
and 2.23% on VSS, at the same two core_clk leaf buffers as in a5; the macros are unchanged
(at most 1.24%). The clocks check of the partial run on a5 reported last, after its timing audits (12,211 s):

.. code-block:: text

   FAIL  clocks       30 of 37 items passed, 12211 s
           fail pending/tree/shift, tree/capture, port_skew/shift/SS and TT: nothing fails under
           the pending row
           fail slew/func/TT: 64.305 ps (at most 60),
           core/lanes[0].buffer.core_side.slot_descriptor[2][0]$_DFFE_PP_/CLK; 1 of 41950 pins over
           (the same in shift and capture)

So the samplers' tree and port skew pass, and of r7's 271 register clock pins over 60 ps at TT one
is left. It was not run on a6.

a7 and a8
---------

The sign-off's one register clock pin over 60 ps at TT on a5 (64.3 ps at
``core/lanes[0].buffer.core_side.slot_descriptor[2][0]``, 61.0 ps in an own reading of a6) hangs
on a leaf of its own. The tree builder had placed that leaf buffer at 296.8 um, beside the buffer
that feeds it, while its single register stands at 369.5 um, so 73.8 um of low-layer wire came
after the leaf buffer. Nine more leaf buffers stood over 20 um from the mean of their sinks.

a7 (working tree of commit cb47cc3, first half): after the tree is built, every leaf buffer whose
sinks' mean lies more than 20 um away moves to that mean, and the detailed placement that follows
legalizes it (ten buffers). No register clock pin then reads over 50 ps at TT. The latest core_clk
register in func rose from 334.9 to 374.4 ps, at ``slot_beat[2][244]`` in lane 0, which no moved
buffer feeds. Its path runs through a net from one BUFx24 to 21 clock gates and 10 buffers over
351 um, whose slew at the next buffer rose from 112.0 ps in a6 to 177.9 ps, on the same placement
of its cells. That net was partly on M4 and M5 in a7. The router counts a net with a clock gate
among its sinks as a leaf, so the rule that puts the trees' upper nets on M6 and M7 had not held
it.

a8 (commit cb47cc3): a7, and the 141 clock nets that feed only buffers and clock gates are routed
on M6 and M7. The clock gates' input slews stay high, because these nets span up to 357 um from a
single driver, and the latest core_clk register comes back to 360.8 ps. The gain over a7 lies
within the spread between equal runs. Own figures of a8:

* own timing meets every mode at SS and FF: func setup +32.3 ps (core_clk), +93.0 ps (rx_clk),
  +481.4 ps (hclk), hold +33.9 ps at SS and +12.6 ps at FF; shift setup +145.4 ps, hold +6.7 ps at
  FF; capture hold +11.3 ps at FF;
* no register clock pin over 50 ps at TT (a scratch timing session on the flow's extraction, not
  committed and not the sign-off); 1,679 clock gate clock pins are over 60 ps, up to 152.7 ps
  (1,638 up to 116.8 ps in a6);
* the shift round inserted 4,500 hold buffers and the capture round none; the route closed with no
  violation.

Clock gate input slews: sink cluster span, at the tree step
------------------------------------------------------------

In a8 the nets from the tree's last buffers to the clock gates span up to 357 um from one driver,
and their far ends read up to 152.7 ps of slew at TT. The tree builder fills each sink cluster up
to a span limit, and the default flow sets none. On a8's placement the tree step alone was run
again with a limit (scratch variants of commit cb47cc3, not committed), and measured with
estimated wires at the tree step:

.. list-table::
   :header-rows: 1

   * - Run
     - Cluster span
     - core_clk func, skew
     - rx_clk func, skew
     - Clock gate pins over 60 ps at TT
     - Register pins over 60 ps at TT
   * - a8
     - no limit
     - 353.3, 60.4
     - 394.8, 37.7
     - 1,617, up to 109.1 ps
     - 31, up to 67.5 ps (none once routed)
   * - g1
     - 80 um
     - 342.4, 64.9
     - 411.8, 56.3
     - 207, up to 82.3 ps
     - 0
   * - g2
     - 120 um
     - 349.8, 46.1
     - 402.8, 45.9
     - 11, up to 70.4 ps
     - 0

A limit of 120 um all but removes the slow clock gate inputs and narrows the core_clk skew, but
the rx_clk tree comes 8 ps later. g2 was then routed through the timing rounds (a scratch build of
commit 1d1aede with the limit added, not committed). Measured like a8 on its extraction:

.. list-table::
   :header-rows: 1

   * - Routed run
     - core_clk func, skew
     - rx_clk func, skew
     - rx_clk capture, skew
     - Shift, core and rx
     - Clock gate pins over 60 ps at TT
   * - a8
     - 360.8, 66.6
     - 393.4, 37.6
     - 399.8, 41.2
     - 533.5, 559.2
     - 1,679, up to 152.7 ps
   * - g2
     - 353.3, 53.1
     - 420.6, 65.1
     - 427.3, 69.7
     - 521.6, 582.1
     - 12, up to 75.5 ps

The limit mends the clock gate inputs and brings core_clk 7.5 ps earlier, but the rx_clk tree,
whose registers lie mostly at the strip's two ends, comes 27 ps later and its skew nearly doubles.
One limit for both trees is therefore not taken. A limit on the core_clk tree alone is the next
attempt.

Open after these runs
---------------------

* Clock insertion misses 350 ps in a8 by 11 ps (core_clk) and 43 ps (rx_clk) in func; core_clk
  has been within 15 ps of it either way between equal runs (348.7 ps in a4, 364.0 in a5, 353.4 in
  a6, 360.8 in a8).
* In shift both domains are 180 to 210 ps over 350 ps: the route from the west-edge ``scan_clk``
  pin to the test clock point and the scan gate take some 170 ps more than the functional pin
  before the select.
* 1,679 clock gate clock pins read over 60 ps at TT in a8, up to 152.7 ps, which the sign-off's
  count of register clock pins leaves out. A span limit on the sink clusters (g2) mends them but
  delays the rx_clk tree by 27 ps; a limit on the core_clk tree alone is untried.
* No whole sign-off run has been made on a6 or a8.

Layout t6
---------

The route of ``scan_clk`` from its west-edge pin to the test clock point now begins with a buffer
3 um from the pin, and its nets take twice the spacing on M6 and M7. From one placement, the
buffer took about 36 ps and the spacing about 19 ps more off the route at SS, and layout t6 reads
480.4 ps (core) and 523.6 ps (rx) in shift, against 538.5 and 575.1 ps in t5
(``runs/layout_t6.rst``).
