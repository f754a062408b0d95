Closure pass: regfile view, clock controllers, scan timing and the timing ECO
=============================================================================

The table of runs is ``runs/runs.csv``. This record covers the runs after the first whole sign-off
attempt on r5 (``runs/signoff_r5.rst``): p15 to p17, r6, r6b, r7 and the clock tree trials c1 to
c3. All use the frozen RTL (commit ca431ec) on the 623.538 x 138.78 um outline.

What r5's reports showed
------------------------

* The route kept 2,839 violations. Classified by place, every one but one lay on M4 inside a
  regfile's pin column, between the pins at the macro edge and the ends of the macro's own M4
  supply straps (1,384 metal spacing, 724 end-of-line, 351 end-of-line keep-out, 318 corner
  spacing, 59 shorts to a strap). The kit's view starts its 0.096 um straps 0.024 um from the
  pins, while wide M4 needs 0.072 um, so the view breaks the rule by itself. Extraction refuses
  a layout with shorts and opens, so neither the flow nor an ECO could time r5 on its wires.
* The clock controllers sat at x = 39 um by the west test pins. core_clk and rx_clk enter
  mid-north at x = 311 um, so each ran some 370 um to its controller before the tree began, at
  one end of the strip. The plan places the controllers under the clock pins.
* In shift, scan_en reached each controller's falling-edge scan_en flop through eight levels of
  the enable tree, 462 ps late.
* In shift, the configuration crossings missed hold by up to 299 ps into D pins that SE keeps
  unselected. With those left out (own timing run on r5's database and sign-off's SS parasitics),
  SI paths showed misses of up to -187 ps in the core_clk and rx_clk groups: the capture gates'
  latches hid their constant enable, so the timer clocks reached the flops beside scan_clk, and
  paths launched on one clock and captured on the other. The flow itself never timed an SI pin,
  because its constraints held scan_en low.

Changes
-------

Each is its own commit.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Reason
   * - shift constraints: no hold check into scan flops' D pins; the chain trace proves that every
       SE follows scan_en through buffers and inverter pairs, and fails on a scan enable tied low
     - 2e58620, d32e13c
     - D misses of up to 299 ps in shift (r5)
   * - run-time copy of the register file's view with its supply straps at its own obstruction
     - a53224a
     - route violations inside the view (r5)
   * - clock controllers in a region under the clock pins; their scan_en flops by the scan_en pin,
       on the port's own net after the tree; the controllers' flops in SLVT
     - 229b01a
     - long clock approach and the 462 ps shift miss (r5)
   * - flow constraints leave scan_en free (its own paths false), so SI pins get hold repair; shift
       stops the timer clocks at the closed capture gates
     - 5768b59
     - SI misses of up to 187 ps in shift (r5)
   * - timing ECO on the routed design ahead of the fill cells
     - fea5dc2
     - extracted wires differ from the route's estimate
   * - SLVT in timing repair (the plan's LVT and SLVT for repair)
     - 59d3701
     - placement repair stopped at -50 ps with RVT and LVT (p15)

Two trials were taken back: a repair price of area ten times the default (6ed9a41, p16: -51 ps,
no gain) and three clock tree settings (c1 to c3 below).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - p15 (placement, 5768b59)
     - core_clk -50 ps after placement repair, TNS -428 ps on 16 ends, all on the release loop;
       the repair stopped because each further step cost more area than it gained
   * - r6 (final, same commit)
     - the route closes with no violation; global route overflow 1,463 tracks; extraction now
       runs: setup +2.8 ps and hold +2.3 ps at the flow's extraction, no pin over a limit. The
       tree builder's latest sink: 381 ps for core_clk and 392 ps for rx_clk (593 and 600 ps in
       r5). The clock tree stage's hold repair inserted 10,708 buffers (12,704 in r5)
   * - r6b (final, fea5dc2)
     - the ECO's one round took a minute: setup +10.7 ps, hold +10.9 ps at the flow's extraction,
       4,595 hold buffers for the 5 ps margin. 178,222 cells, 53.05% utilization, 3.85% SLVT.
       Own measurement on its extraction: insertion 442 ps (core) and 445 ps (rx) in func, skew
       97.8 ps (core) and 62.9 ps (rx); the core skew runs from the controller's own timer flops
       at the root (344 ps) to the latest writer registers (442 ps). Shift: 758 ps (core) and
       775 ps (rx) from the scan_clk pin, which is 424 um from the controllers with no dedicated
       route. Scan shift, four-state and controller simulations and the floorplan check pass
   * - c1 (trial on r6b's placement)
     - the tree builder with clock wires estimated as M5 built the same tree; repair_clock_tree on
       the route with a 60 ps bound took core skew from 157 to 143 ps by its own count and broke
       hold by 4 ps. Not taken
   * - c2
     - sink clusters of 30 within 40 um: latest sink 401 ps against 381. Not taken
   * - c3
     - BUFx8 to BUFx16f and an 80 ps slew aim: latest sink 361 ps against 381, with 74 ps slews at
       the registers. Not taken
   * - p16 (6ed9a41)
     - repair price of area ten times the default: -51 ps. Taken back
   * - p17 (59d3701)
     - SLVT allowed in the repair: +44 ps, TNS 0, 40,445 cells resized, 8.6% of 165,143 cells in
       SLVT
   * - r7 (final, 59d3701)
     - placement repair +29.9 ps over all clocks, TNS 0 (the 5% bound is -47 ps for core_clk and
       -62 ps for rx_clk); the tree builder's latest sink 377 ps (core) and 415 ps (rx); global
       route overflow 1,427 tracks; no router violation. At the flow's extraction setup was
       +33.6 ps and hold +1.7 ps before the ECO, +22.6 ps and +10.3 ps after its one round.
       177,748 cells, 52.71% utilization, 11.23% SLVT. Own measurement: insertion 433 ps (core)
       and 457 ps (rx) in func, skew 108.4 ps and 89.3 ps; shift on scan_clk 808 and 838 ps.
       Scan shift (with the SE trace), four-state and controller simulations and the floorplan
       check pass; so does the tests' cut chain and tied scan enable on this netlist

Later commits moved the timing ECO hook to ``tools/`` (its commands unchanged), so the layout that
``make`` builds from them is r7's.

After the first whole run on r7
-------------------------------

The whole run on r7 (``runs/signoff_r7.rst``) showed 45,080 SI hold misses in shift, all
launched on core_clk or rx_clk. Reading the netlist: synthesis builds each controller's output
select, ``test_mode ? (capture_pulses | scan_pulses) : functional_clk``, as one OA222,
``Y = (!test_mode | p) & (test_mode | clk) & (p | clk)``. With test_mode at 1 this is p, yet the
timer traces the functional clock through the third term, which case analysis does not close
(its pins read 0 on A1, 1 on B1, unknown on the rest). Commit 5c11ada stops the timer clocks at
the select's inputs in shift and capture (``constraints/timer_stop.tcl``). Own timing of r7's
database with the sign-off run's SS extraction then showed, in shift at SS: no miss from the timer
clocks; 35 held outputs of the hclk domain (hrdata, hresp, hreadyout) and scan_out[7] short by up
to 208 ps, because that domain's scan_clk tree is some 300 ps shorter than the others' and the
output budget counts from scan_clk's mean arrival; scan_in to three chains' first flops short by
up to 143 ps; four SI pins short by 19 to 97 ps; and the two scan_en samplers 78 ps late, as
before. Capture was unchanged (-10.8 ps at SS, haddr into the hclk domain). The sign-off early
check passed on these constraints (exceptions 3 of 3, constrained 26 of 26, sdc 35 of 35), and
the whole runs on r7 at these constraints are in ``runs/signoff_r7_whole.rst``.

Test-mode trials on r7's routed design
--------------------------------------

The flow repairs the functional constraints only. Two trials took r7's routed database after the
functional ECO (``5_3_fillcell.odb``) through one router round under the shift constraints, with
buffers on the 13 unbuffered scan ports and five buffers on each scan_en sampler's clock pin, and
then one round under the capture constraints. Their own timing (one corner a session, the kit's
extraction rules, tools/trial_timing.tcl) is not sign-off's, and the layout that ``make`` builds
does not take them.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - e1 (scratch scripts equal to the committed ones, hold margin 5 ps, 4 threads)
     - the shift round inserted 4,591 hold buffers, the capture round 3,489; the route closed with
       no violation. Own timing: func at SS +10.3 ps (core_clk), against +9.9 ps for r7 itself on
       the same extraction; hold met in func and capture at SS and FF; shift at FF still -3.4 ps on
       mac inputs into the lane fronts' in_data registers, which the router's round had judged met
       on its selective extraction. Hence a 10 ps margin for e2
   * - e2 (``make test-mode-eco`` at c640926, hold margin 10 ps, 4 threads)
     - 13 port buffers, 10 sampler delay buffers; 5,358 hold buffers in the shift round and 3,761
       in the capture round; the route closed with no violation after both rounds. Own timing,
       worst slack by group: func at SS +11.3 ps (core_clk), +72.3 ps (rx_clk), +397.0 ps (hclk),
       hold +33.1 ps at SS and +16.9 ps at FF; shift at SS setup +18.6 ps (the samplers), hold
       +33.1 ps, at FF hold +0.15 ps; capture at SS setup +32.0 ps, hold +33.1 ps, at FF hold
       +11.4 ps. No slew or capacitance violator at SS. 186,890 cells (+9,142), cell area
       30,173.5 um2, utilization 53.56%, SLVT 10.68% (own measurement)

What e2 shows: the shift and capture misses of r7 close by ECO rounds on the routed design, at
the price of some 9,100 hold buffers, most of them for the hclk domain's held outputs (about
330 ps each) and for the mac inputs at FF in shift, where the budget counts from a mean arrival
that the hclk domain's short tree pulls early. A balanced scan_clk tree (the dedicated scan_clk
route of the plan) would take most of that away. The clock insertion and skew targets are not
touched by these rounds.

Clock trial on r7's placement
-----------------------------

What r7's own clock measurement and paths showed (6_final with the flow's extraction, SS):

* In shift, scan_clk reaches the controllers' scan gates 404 ps after its pin. The functional
  constraints have no scan_clk, so placement's repair buffered its net as data: four BUFx3 cells
  in RVT on 424 um of wire, with slews of up to 292 ps. Every domain on scan_clk then starts some
  375 ps after its functional clock does, hence 808 ps (core) and 838 ps (rx) of insertion,
  the scan_en samplers' 78 ps setup miss (the input budget counts from scan_clk's mean arrival)
  and the held outputs' hold misses (the hclk domain taps scan_clk early, at its own select).
* From the core_clk pin, the tree's root (the controller's output select) is reached at 137 ps:
  the pin's buffer 31 ps, the capture gate 13 ps, an OR2 left in RVT 27.5 ps, the OA222 select
  49.5 ps. From there the latest register (429 ps) is eight buffer levels away; the last two are
  BUFx4 cells, the leaf driving 12 sinks at 101 ps of slew (60 ps), and one upper level with a
  single load takes 50 ps, most of it in wire. The tree builder reports 14 levels for core_clk and 16 for rx_clk.
* The slew misses at the selects' A1 pins come from one inverter of test_mode by the hclk select
  that drives the controllers' selects 170 um away.

The clock trial (``make clock-trial``; settings in ``flow/route.mk`` under CLOCK_TRIAL) takes r7's
placed design through the tree, routing and the final stages again. Its steps were tried one at a
time from a scratch copy of the flow on r7's placement; each row names what it adds. Figures are
own measurements (``scripts/measure_clocks.tcl`` on the final database with the flow's extraction,
and ``tools/trial_timing.tcl``), not sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Adds
     - Insertion and skew at SS (func core, rx; shift core, rx on scan_clk)
     - Own timing
   * - r7
     - (the layout that ``make`` builds)
     - 433.1 / 108.4, 456.8 / 89.3; 807.7, 838.0
     - func met; shift setup -78 ps and hold misses as in sign-off
   * - k1
     - scan_clk's own route: the repair buffers removed, four BUFx12f SLVT buffers along the way
       on M6 and M7, kept from repair (``flow/scan_clk_route.tcl``), 8 threads
     - 425.5 / 99.8, 454.7 / 87.6; 583.8, 619.9 (scan_clk's mean 755.6 to 539.6 ps)
     - func met; shift setup +148.7 ps at the samplers; shift hold -147.2 ps at SS and -134.5 ps
       at FF (hrdata, held outputs of the hclk domain); capture met at SS and FF
   * - k2
     - the select gates in SLVT, a buffer halfway on the selects' far test_mode pins, one buffer
       on each scan port (``flow/clock_select_edits.tcl``), and the tree built from BUFx8, BUFx12f
       and BUFx16f (no BUFx4); 4 threads
     - 399.8 / 85.1, 431.5 / 103.2; 545.6, 582.3
     - func met at SS and FF; shift hold -126.0 ps at SS (hrdata[17]; scan_in[4] into its chain's
       first flop -111.4 ps), -122.2 ps at FF; capture met
   * - k3
     - the tree from BUFx12f, BUFx16f and BUFx24; 8 threads: the clock trial's settings. It
       also set MIN_CLK_ROUTING_LAYER to M6, which the flow reads only when the floorplan sets
       the routing layers, so with r7's placement it changed nothing; the setting is gone, and
       ``make clock-trial`` without it gives the same netlist
     - 405.8 / 103.3, 418.1 / 53.6; 566.2, 581.6 (the rx timer flops 364.6 in shift)
     - func met at SS and FF; shift hold -127.0 ps at SS, -130.0 ps at FF; capture met.
       180,720 cells, 53.51%, SLVT 10.38%
   * - k4
     - k3, then the test-mode rounds (shift, then capture, hold margin 10 ps) without the
       test-mode edits; 8 threads
     - as k3
     - every mode met at SS and FF: func setup +47.6 ps (core), +122.1 (rx), +466.3 (hclk), hold
       +33.0 at SS and +14.2 at FF; shift setup +131.8, hold +42.8 at SS and +8.5 at FF; capture
       setup +47.6, hold +27.3 at SS and +11.9 at FF. 3,833 and 3,673 hold buffers (9,119 in
       e2); 188,226 cells, 54.20%, SLVT 9.97%

What the trial shows: scan_clk's own route removes about 290 ps from every domain's insertion in
shift, closes the samplers' setup with 149 ps to spare and takes the held outputs' hold misses
from 208 to 147 ps; the select and tree edits take the functional core insertion from 433 ps to
400 ps (k2) and 406 ps (k3), and rx skew to 53.6 ps in k3, but core skew stays over 80 ps, because the
controller's timer flops sit at the domain's early end (302 to 325 ps) while the tree's latest
register is 100 ps later, and no step brings insertion near 350 ps: the tree keeps 13 to 16
levels, whatever the buffers. The targets need the placed trunk of the plan, with fewer and
wider levels under it, and the hclk domain's branch of scan_clk balanced against the others in
shift. The layout that ``make`` builds does not take the trial; its default build at commit
15973e6 gave the same netlist and DEF as r7.

Two more tree settings on the clock trial, judged at the tree step with the placement's wire
estimate (k3 there: core_clk 401.4 ps of insertion and 98.1 ps of skew, rx_clk 430.4 and 62.8):
sink clusters of 40 within 60 um (c4) gave 444.9 and 108.7 ps for core_clk; 100 um between
buffers (c5) gave 416.7 and 79.6 ps for core_clk and 436.0 and 92.8 ps for rx_clk. Both kept 14
levels. The tree builder's depth does not follow these settings, so the next pass builds the
trunk itself: a few large buffers on M6 and M7 from the controllers to taps along the strip's
mid-height, placed by script, with the tree builder given only the tap nets (``-clk_nets``), and
the controllers' timer flops moved to the middle of the domain's arrivals.

A slew aim at the registers does change the depth. With ``-max_slew 80`` added to the clock
trial's tree step (c6), the core_clk tree has 11 levels instead of 13 to 14, and its insertion at
the tree step falls from 401.4 to 367.6 ps, with 65 ps of slew at the worst register; 120 ps (c7)
gains nothing more. In c6 the core registers span 308.8 to 367.6 ps (58.8 ps) and the
controller's timer flops sit at 274 to 278 ps, so the domain's skew of 93.9 ps is the timer
flops' alone; rx_clk stays at 14 levels and 417.3 ps, its latest sinks being the lane buffers'
crossing flops at the far ends of the strip, behind leaves of up to 49 sinks with 20 ps of wire
to the last one. The next pass therefore takes the slew aim, delays the timer flops' clock into
the registers' span, and builds the rx trunk toward the lane buffers; none of this is in the
layout that ``make`` builds.

The clock trial then took both (commit 204bc7a, run k5): the tree step aims at 80 ps of slew,
and a hook (``flow/timer_flop_delay.tcl``) puts buffers in front of each controller's timer flops
until their latest arrival reaches the earliest register of the domain (two BUFx4 for core_clk,
one for rx_clk). A first run named those buffers apart from the clock buffers, and the test-mode
constraints, which stop the timer clocks at every other input on the timer clocks' nets, then
left the timer flops unclocked in shift and capture (the clock measurement failed on "9 sinks
reached by no clock"); the buffers now carry clock buffer names. Own figures of k5, the final
database of the trial with the flow's extraction and the test-mode rounds after it:

* insertion at SS 383.9 ps (core_clk) and 409.2 ps (rx_clk) in func, 545.7 and 572.1 ps on
  scan_clk in shift; skew 80.2 ps (core_clk) and 69.4 ps (rx_clk), against 80 ps;
* own timing meets every mode at SS and FF: func setup +16.4 ps (core_clk), +120.4 (rx_clk),
  +408.1 (hclk), hold +43.9 at SS and +15.4 at FF; shift setup +149.6, hold +43.9 at SS and
  +7.5 at FF; capture hold +38.0 at SS and +12.2 at FF;
* the shift round inserted 4,373 hold buffers and the capture round none; the route closed with
  no violation; 182,839 cells, 30,347.5 um2, 53.76% utilization, 9.27% SLVT.

k5 is the best layout so far by every own figure but the core setup slack (16.4 ps against
47.6 ps in k4), and it still misses insertion by 34 ps (core) and 59 ps (rx) in func and by about
200 ps in shift, where scan_clk reaches the controllers some 160 ps after the functional clocks.

In k5 the rx tree's stages toward the lane buffers took 40 to 54 ps each, most of it in wire on
M4 and M5, the layers that the floorplan gives clock nets. Run k6 (commit ea414a5) adds ``set_routing_layers
-clock M6-M7`` ahead of global routing (``flow/route_layers.tcl``), which puts the trees' upper
nets, those that reach no register, on M6 and M7. Own figures of k6:

* insertion at SS 371.8 ps (core_clk) and 412.7 ps (rx_clk) in func, 534.5 and 578.7 ps in shift;
  skew 65.3 ps and 67.8 ps in every mode, both within 80 ps for the first time;
* the route closed with no violation; the shift round inserted 4,979 hold buffers and the capture
  round 3,656; 180,165 cells, 30,262.9 um2, 53.66%, 9.13% SLVT;
* own timing meets every mode at SS and at FF but shift at FF, where three mac inputs into the
  lane fronts' in_data registers are up to 2.04 ps short (as in e1: the round judges them met on
  its own extraction); func setup +27.1 ps (core_clk), +104.5 ps (rx_clk).

So the skew target is met by the trial, and insertion is 22 ps (core) and 63 ps (rx) short in
func; the rx trunk toward the lane buffers and scan_clk's arrival at the controllers remain.
