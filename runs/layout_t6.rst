Layout t6: port budgets chosen on wires, and scan_clk buffered at its pin
=========================================================================

Layout t5 (the queue rule, commit 6881cfa) missed hold in shift at FF by 1.7 ps at three lane
inputs in the whole run w8, where layout t2 had met it by 7.3 ps, and its shift insertion in the
rx domain was 575.1 ps from the ``scan_clk`` pin, against 543.4 ps in t2 and the 559.2 ps listed
at release 1.0. This record traces both, and gives the trial layouts and layout t6, which the
whole run w9 signs (``runs/signoff_w9.rst``).

Every layout below was built by ``make route`` at eight threads, from the placement of the queue
rule's RTL unless named otherwise. Clock figures are the own measurement (``make
measure-clocks``, SS, no derates, on the final report's extraction); hold figures marked own are
own timing on the kit's extraction rules with one corner loaded and the parasitics read before the
constraints, as ``make own-timing`` reads them. Neither is the sign-off.

Starting point
--------------

``make route`` on commit c89dd74 rebuilt t5: the own measurement gave 538.5 ps (core) and 575.1 ps
(rx) in shift, as in w8. t2 was rebuilt the same way from commit 1c001f5 and gave 532.7 and
543.4 ps, as in w7.

Hold in shift: the reference register of the port budgets
---------------------------------------------------------

The shift constraints time the held functional inputs against ``at_mean_arrival scan_clk``: the
sign-off's helper names as reference the register clock pin whose arrival lies nearest the mean
arrival of the clock at its registers, at the moment the constraints are read. Own timing of t5 at
FF in shift, on the same extraction, with the constraints read at three moments:

.. list-table::
   :header-rows: 1

   * - Constraints read
     - Reference arrival at FF
     - Hold at ``lanes[3].front.in_data[75]``
   * - after the extraction, FF loaded (as sign-off and own timing read them)
     - 324.4 ps
     - -0.8 ps (sign-off in w8: -1.7 ps)
   * - after the extraction, SS and FF loaded
     - 324.1 ps
     - -1.1 ps
   * - before the extraction, SS and FF loaded (as the router's timing rounds read them)
     - 348.1 ps
     - met; the worst hold of the group +13.2 ps elsewhere

The router's rounds under the three modes' constraints (``tools/test_mode_eco.tcl``) read the
constraints before the timer saw any wire, and chose a reference register 24 ps later at FF than
the one sign-off chooses. The shift round then judged the lane inputs' hold by those 24 ps too
kindly and repaired it to its 10 ps margin on the wrong reference: the sign-off's -1.7 ps in w8 and
the +7.3 ps in w7 are what that left over in two layouts. The same order held in the flow's step
after the clock tree (``flow/cts_post.tcl``), which read the constraints before estimating the
placed wires.

The mend, in both scripts, reads the constraints after the wires: in the rounds after
``extract_parasitics -for_timing`` (commit b2a37bf), after the tree after ``estimate_parasitics
-placement`` (commit fc1ae28). A first trial, h1, extracted without ``-for_timing``, which the
router's extraction hands to the timer only through a written SPEF; its rounds still chose on no
wires, and own timing at FF in shift read -4.7 ps at a lane 1 input and 207.5 ps summed over the
lane inputs that missed. In h4, with ``-for_timing``, the shift round began at -79.7 ps of hold,
inserted 4,987 hold buffers and ended at +10.3 ps on its own extraction; the capture and func
rounds found hold met (+11.3 and +12.5 ps) and inserted none, where in t5 the capture round had
inserted 3,444. Own timing of h4:

.. code-block:: text

   hold at FF    shift +10.5 ps (lanes[3].front.in_side[46])   func +12.6 ps   capture +11.7 ps
   hold at SS    +33.3 ps in every mode
   router's last round: setup +11.3 ps, hold +12.5 ps, 0 violations

Shift insertion in the rx domain
--------------------------------

The latest rx register in shift is the same in t5 in func and shift: behind the clock gate
``core/clockgate$_2511``, which clocks lane 3's window registers and registers up to 230 um west of
them. The clock paths at SS split as follows:

.. list-table::
   :header-rows: 1

   * - Segment at SS
     - t2
     - t5
   * - ``scan_clk`` pin, with the port's driver, to the last route buffer's output
     - 207.1 ps
     - 232.0 ps
   * - the scan gate and the select
     - 56.4 ps
     - 55.6 ps
   * - select output to the latest register
     - 279.8 ps
     - 287.5 ps
   * - pin to the latest register
     - 543.4 ps
     - 575.1 ps

The tree part moved by 7.7 ps, within the spread of equal runs, and follows the mean (func rx mean
354.0 ps in t2, 362.4 in t5). The route from the pin grew by 24.9 ps, though the route's buffers
stand at the same points: the port drove its 88 um of wire to the first buffer itself, through the
constraints' BUFx2 driver, and in t5 the router laid that wire on M4 and M5 (13.5 fF: 40.5 ps and
110.7 ps of slew at the first buffer) where t2 had part of it on M6 (10.9 fF, 31.5 ps, 91.6 ps).
The route's own nets read 16.0, 22.5, 28.4 and 15.6 fF in t5 against 16.4, 17.3, 23.2 and
13.6 fF in t2, at about the same lengths. The route's delay thus depends on how the router lays the
port's net and on what it lays beside the route.

Trials, all with the reference mend of the previous section, from the same placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the ``scan_clk`` route
     - Shift, core and rx
     - Func, core and rx
     - Capture rx
   * - t5
     - none (five buffers, the port drives the first)
     - 538.5, 575.1
     - 345.4, 382.6
     - 380.7
   * - h3
     - a sixth buffer 3 um from the pin
     - 498.6, 555.6
     - 341.1, 395.4
     - 393.6
   * - h1, h4
     - the same, and the route's nets at twice the spacing on M6 and M7
     - 480.4, 523.6
     - 341.7, 385.4
     - 383.5
   * - h2
     - the same, and 0.16 um wide on M6 and M7
     - 482.4, 530.9
     - 338.0, 386.7
     - 384.8

The buffer at the pin takes about 36 ps off the route (core mean in shift minus core mean in func:
193.1 ps in t5, 157.5 in h3), and the double spacing about 19 ps more (138.6 in h1). Wide wires
gave nothing over the spacing alone: the lower resistance was paid for in capacitance. h3's rx
tree came out 10 ps later in func than h1's from the same settings, within the spread of equal
runs. h4 is h1 with ``-for_timing`` in the rounds; its clock figures equal h1's, since the rounds
do not touch the trees. Commit fc1ae28 takes the buffer at the pin and the double spacing
(``flow/test_clock_routes.tcl``, ``flow/route_layers.tcl``); the other test routes, ``hclk`` and
``scan_en``, are unchanged. h2's wide wires are not taken.

Layout t6
---------

``make route handoff`` at eight threads in a clean clone of commit fc1ae28 built t6, whose DEF is
byte for byte that of h4. Own measurement of t6:

.. code-block:: text

   cells 176,358, cell area 30,089.4 um2, utilization 53.46%, SLVT 9.34%
   func     core_clk 341.7 ps (skew 53.2)   rx_clk 385.4 ps (skew 39.8)
   capture  core_clk 339.8 ps               rx_clk 383.5 ps
   shift    scan_clk to core 480.4 ps, to rx 523.6 ps; rx_clk to its controller's timer 363.5 ps

Against the figures listed at release 1.0 (func 360.8 and 393.4 ps, capture rx 399.8 ps, shift
533.5 and 559.2 ps), every insertion figure of t6 is earlier. The rx domain still misses 350 ps in
func and capture, and both domains miss it in shift. The views of t6 are those of commit c8f0626:
both Liberty models changed, the LEF, the pin list and the pin order did not.
