Trial netlist: synthesis and placement
======================================

The table of runs is ``runs/runs.csv``. This record covers the runs that decided the synthesis
structure, the hash slice width, the trial outline and the floorplan details.

Clock gating needs the core apart
---------------------------------

The first synthesis of the full RTL (s1) gave 133,639 cells and no clock gate. 22,113 of the cells
were AO32 gates in front of registers with an enable and a synchronous reset. Synthesis reported:

.. code-block:: text

   Note: [SEQ-011] module surigao_rss: no clock gates: no enable can be taken

Small cases showed the cause. Registers behind a clock that passes a multiplexer or any logic cell
get no gate, while registers behind a port or a clock gate cell do. Every functional register here
sits behind a clock controller's output gate. The functional logic was therefore moved into its own
module, ``surigao_core``, whose clocks are ports. It is synthesized as a top of its own, and the
top with the two controllers and the hclk select is synthesized with the core as a black box. The
two netlists are joined into one.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Clock gates
     - Cell area (um2)
     - Estimate at 941 ps
   * - s2, one run
     - 134,385
     - 28,880
     - 0
     - 18,996
     - missed by 55 ps
   * - s3, core apart
     - 104,753
     - 28,860
     - 1,954
     - 16,638
     - missed by 25 ps

The gates' test enables are tied low by synthesis and joined to ``scan_en`` when the scan flops go
in. Before s2 the crossings between clocks had no bound in the constraints, and the worst path of
s1 ran from the configuration mirror's held word into its core-side copy. With the crossings held
to one core period, the worst path in s2 was the core reset synchronizer into ``m_axis_tvalid``,
which the stream stage then took straight from a flop.

Size and the hash slice width
-----------------------------

The design is about twice the planned 50,000 cells. The lane fronts alone are about 12,800 cells
each at 72 tuple bits a cycle, of which the hash engine is 6,800 (4,600 in its AND and XOR array),
and 12,300 at 64 bits. Registers with an enable cost most: the kit has no flip-flop with an enable
pin. ``HASH_SLICE_BITS`` is set to 64, the end of the accepted range that comes nearest the plan,
and an IPv6 tuple then takes 5 rx cycles, within its limit. The planned size is corrected in the
specification, not padded or cut. The cell counts by unit are in `Counts by unit`_.

Trial outline
-------------

On the planned 460 by 102.06 um outline the floorplan of s3 reached 70% utilization before scan
and repair (p1), and the first detailed placement failed (p2):

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (2500).
   [WARNING DPL-9532] 2500 of them are fixed and lie under a placement blockage
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The blockages were those laid over the 3 um pin gaps between the lane regfiles, and the end caps
of the rows there lay under them. The gaps now hold no rows at all: rows stop 1.6 um short of any
macro, and the bank channels were widened from 14 to 18 um so that their rows stay longer than the
14 um below which rows get no taps. The trial outline became 520 by 115.02 um, where the placed
netlist fills 60 to 63%.

Placement timing
----------------

Placement runs use the functional constraints at the slow corner with ideal clocks, scan flops,
clock gates, 5% derates and the setup uncertainty of each clock. The bound for the trial netlist
is a worst slack within 5% of each period (core -47 ps, rx -62 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - core_clk
     - rx_clk
     - hclk
   * - p4 (s4)
     - detailed placement
     - -303 ps
     - -27 ps
     - +692 ps
   * - p5 (s4)
     - placement repair
     - +30 ps
     - +124 ps
     - +571 ps

The first chains were cut along the strip, so the core chain in the east ended 400 um from its
``scan_out`` pin on the west edge and missed the 470 ps output budget by 168 ps. Each chain now
runs east through one band of the strip and back west through another, so it starts and ends at
the west edge. The floorplan check found the first chain order ending on a synchronizer's first
stage, because the stitching script's pattern did not allow for the escaped brackets in instance
names; the pattern was mended.

Counts by unit
--------------

The counts come from a synthesis of ``surigao_core`` with its units kept apart (``make
unit-counts``, commit 7e3be05, the dual-issue RTL). Kept borders stop some optimisation, so the
total (123,402 cells) is above the flat synthesis of the same RTL (s5, 120,498). The bank array's
area includes its eight macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells each
     - Cells in all
     - Planned
   * - lane_front
     - 4
     - 9,900 to 10,104
     - 39,967
     - 20,000 to 28,000
   * - lane_writer
     - 4
     - 5,961 to 6,188
     - 24,154
     - (crossbar and arbitration 8,000 with the banks)
   * - lane_buffer
     - 4
     - 5,823 to 5,853
     - 23,341
     -
   * - bank_array
     - 1
     - 7,324
     - 7,324
     -
   * - order_stage
     - 1
     - 6,990
     - 6,990
     -
   * - queue_state
     - 1
     - 5,654
     - 5,654
     - 5,000
   * - flush_gather
     - 1
     - 5,647
     - 5,647
     -
   * - ahb_regs, counters, mirrors
     - 1
     - 10,117
     - 10,117
     -

The lane fronts come in at the plan's upper estimate. The writers carry two records of four
data beats each for dual issue, and the lane buffers two head slots of four beats, which the plan
did not have. The planned size of about 50,000 cells is corrected to about 120,000 in the
specification; nothing was cut or padded to meet it.

Dual issue
----------

With the dual-issue writers (s5) the first placement on the 520 by 115 um outline reached 67%,
over the floorplan check's bound of 65% (p6), so the trial outline became 545 by 122.04 um (p7,
60.5%). With every repair step reading the list of cells left out, no SLVT cell is placed; before,
the floorplan's and the placement's repair had put in 8,010. After placement repair the core clock
misses by 191 ps on one path, the rejoin filter's 64-bit compare of a head's timestamp with the
last released one:

.. code-block:: text

   Startpoint: core/order.last_released[1]$_DFFE_PP_
   Endpoint: core/order.later_than_last[0]$_DFF_P_
                                  -205.31   slack (VIOLATED)

The compare runs between registers on both sides, but its operands come from the four lanes'
head slots across the strip. The rejoin decision can wait a cycle, so the operands are registered
next to the compare first.

Three head slots and the release loop
-------------------------------------

The third head slot and third record set per writer (s6) brought the sustained testbench runs to
line rate, for 134,974 cells. Placed on the 545 by 122 um outline it filled 65.5%, over the
check's bound, so the strip grew to 570 by 127.44 um. The rejoin compare no longer binds. The
worst core path after placement repair (p8) is now the release loop itself, from the registered
leave of one lane through the choice between its head and next slot into the next release
decision:

.. code-block:: text

   Startpoint: core/order.discard_lane[1]$_DFF_P_
   Endpoint: core/order.release_lane[3]$_DFF_P_
                                  -172.60   slack (VIOLATED)

The leave drives about 300 selects through a buffer tree of some 300 ps before the compare logic.
A version that computed every term of the release rule for both choices and selected late (s7,
p9) gained 149 ps in synthesis's own path report, but placed worse, -316 ps on the path from the
release into its new register copy of the leave, and one more mutant survived. It was backed out.
The release loop is the open timing item of the trial netlist.
