First pass: clock trees, routing and sign-off
=============================================

The table of runs is ``runs/runs.csv``. This record covers the runs from the first clock tree to
the first whole sign-off run. Runs r1 to r3 used the trial netlist s6 (commit d7496e3 with the
layout stages of commit fc221e9); r4 and r5 use the frozen RTL (commit ca431ec).

Release loop
------------

The release rule now reads its own register copies of the leave, and the reserved check compares
every pair of head and next queues in advance (commit d975080). The leave then drives only an
AND-OR at the end of the decision instead of a buffer tree of about 350 ps. Placed on the trial
outline the core clock went from -255 ps to -22 ps. Two further variants were tried on the same
outline and rejected: without the highest-lane priority of the reserved check (-49 ps), and with
the 64-bit rejoin compare cut into 16-bit slices (-277 ps, the queue list tails then failed).

.. list-table:: Placement repair, slow corner, ideal clocks
   :header-rows: 1

   * - Run
     - Outline (um)
     - core_clk
     - rx_clk
     - hclk
   * - p10, release loop as before
     - 570 x 127.44
     - -255 ps
     - +39 ps
     - +541 ps
   * - p11, own copy of the leave
     - 570 x 127.44
     - -22 ps
     - +98 ps
     - +606 ps
   * - p12, frozen RTL
     - 626.94 x 139.32
     - -9 ps
     - +70 ps
     - +333 ps
   * - p13, frozen RTL
     - 623.538 x 138.78
     - -87 ps
     - +58 ps
     - +581 ps
   * - p14, rejoin compare as a byte tree
     - 623.538 x 138.78
     - -124 ps
     - +63 ps
     - +354 ps

The same RTL placed 78 ps worse on an outline 0.5% smaller (p12 against p13). On p13 the worst
path is the 64-bit rejoin compare, which synthesis built as a ripple of 24 gates:

.. code-block:: text

   Startpoint: core/order.compared_timestamp[67]$_DFF_P_
   Endpoint: core/order.later_than_last[1]$_DFF_P_
                              -86.7   slack (VIOLATED)

Written as a tree of byte compares (p14), the compare left the top, but the release loop came
back at -124 ps and the total negative slack grew from -454 to -1,862 ps, so the change was backed
out. Core slack at placement moves by up to 100 ps with small changes of the netlist or the
outline, so the 5% bound holds at p12 and not at the frozen outline.

Clock trees
-----------

The tree builder spends skew on timing unless it is bounded. Without a bound the first tree (r1)
had 618 ps of skew between its registers. With ``-max_skew 70`` the tree of core_clk came to 62 ps
and that of rx_clk to 65 ps, leaving 10 ps of the 80 ps target for routing. The registers of
core_clk are then reached between 449 and 598 ps after the pin, against a target of 350 ps:

.. code-block:: text

   [INFO CTS-0901]  Latency 179.7 - 589.8 ps, skew 410.1 ps, largest slew at a register 39.4 ps
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 449.2 ps before its last register.

The clock path shows why. The builder puts six buffers (190 ps) between the pin and the
controller's output mux, and then eleven levels behind the mux, several of them single-fanout
repeaters along the strip. Three changes were tried on one placement and backed out:

* Taking the controllers' own registers off the tree and hanging them back on the pin's net,
  and putting the mux back on the pin's net after the tree with the chain removed (c2). The
  pin's net then carried ten loads behind the port's driving cell, with a slew of 448 ps, and
  the registers came at 660 to 740 ps.
* A generated clock on the mux output, so that the tree behind it is built on its own. The
  builder still built one tree of 28,606 sinks through the mux.
* A looser slew aim of 60 ps at the slow corner. It saved 350 leaf buffers but no latency.

A trunk placed along the strip's mid-height and the dedicated scan_clk route from the west edge
are not built yet, so the insertion target stays open.

Congestion and the outline
--------------------------

On the trial outline (r1) the first global route overflowed by 13,780 tracks, nearly all of them
horizontal (M6 7,546, M4 3,756, M2 2,353), and detailed routing stopped with 859 violations. Over
the banks only M6 carries horizontal wires, and the macro grid takes a quarter of it there. The
outline became the one that 53% of the core gives for the cell, tap and macro area after the
first global route (45,290 um2): 626.94 x 139.32 um, a 4.5:1 strip. Overflow fell to 3,598 tracks
(r2).

Regfile pins
------------

Each regfile has 150 signal pins of 24 by 24 nm on the M4 edge facing the cluster, some 24 nm
from the ends of its own M4 supply straps. With 3 um between the regfiles of a lane (r2) the
detailed route left 1,587 of its 1,853 violations on M4 at the regfile edges. The gap became
18 um, which holds rows of 14.8 um with taps, and overflow fell to 1,341 tracks (r3). The
violations stayed at the pin edges, on one side of the cluster or the other from run to run:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
       srcs: net:core/_042875_ net:VDD
       bbox = (129.3260, 1.4400) - (129.3490, 1.5040) on Layer M4

Routing the same global route again with ``-spread_off_track`` (d1) or with vias kept inside the
pins on M4 (d2) left 3,145 violations, and the router's own repair of the leftover markers
(finish_route) closed 8 of 3,144 windows. The route stage now saves the database with what it
has left, so that the final stage, the GDS and sign-off report every violation.

Own checks on the routed design
-------------------------------

All of them ran on run r5 (``make own-checks`` with the final database and netlist). Parasitics
for the clock measurement are the placement estimate, because extraction refused the layout with
its violations; derates are off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization, cells, SLVT share
     - pass: 52.87%, 173,221 cells (3.46 times the planned 50,000), 3.97% SLVT
   * - clock skew and insertion, func
     - fail: core_clk 75.6 ps of skew and up to 605.8 ps of insertion, rx_clk 85.4 ps and 648.9 ps
   * - clock skew and insertion, shift and capture
     - fail: the same trees, 76 to 85 ps and up to 650 ps
   * - scan shift through every chain
     - pass: 8 chains, 7,152 to 1,175 flops, 41,600 in all
   * - four-state reset check
     - pass on the RTL and on the routed netlist, after the head fields of the stream buffer got
       a reset and the scan outputs a gate
   * - clock controllers on the netlist
     - pass, three seeds of 20 captures
   * - floorplan and scan check
     - pass, 59 items, after the check learnt to follow a chain through a CKINVDC that repair put
       on a chain link

.. code-block:: text

   measure-area: PASS
   utilization        52.87 %  (at most 65)
   SLVT share          3.97 %  (at most 25)
   measure-clocks: FAIL: func: core_clk domain on core_clk: insertion 605.8 ps over 350
   measure-clocks: FAIL: func: rx_clk domain on rx_clk: skew 85.4 ps over 80
