# Surigao-RSS

Surigao-RSS is the receive-side scaling and flow-ordering partition of a lossless 8x100GbE capture
adapter. It takes four 100GbE lanes from the MAC complex, hashes each frame's flow with a symmetric
Toeplitz hash, looks up its queue, releases the frames of all lanes in timestamp order, packs them
as records into 512-byte segments for 32 host queues and sends the segments on a 512-bit
AXI4-Stream. It is one flat level in ASAP7 at a 1062.5 MHz core clock, with 21 SRAM macros and an
AHB-Lite register port, in three modes (functional, scan shift, at-speed capture).

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run a8 (commit cb47cc3) on its 623.538 by 138.78 um strip:
the eight banks in facing pairs in the middle on the south edge, each lane's three regfiles beside
the cluster, the indirection table at the cluster's west end, the lane pins along the north edge
and the stream under the bank channels on the south.

## Status

The design is not signed off. `make` synthesizes the RTL, places it, builds the clock structure of
the specification (a test clock point beside the clock controllers, buffered M6/M7 routes of
`scan_clk`, `hclk` and `scan_en` to it, clock selects as kit cells, one tree per domain with its
leaf buffers beside their sinks), routes with no router violation, repairs on the extracted wires
under the functional, shift and capture constraints, and streams to GDS (run a8, commit cb47cc3;
`runs/clock_structure.rst`). `make handoff` builds the hand-off views from that database, and the
committed LEF, Liberty and pin order come from a8.

Two partial sign-off runs on a8 (`signoff run --only`, on a copy of the build at commit cb47cc3,
`runs/signoff_a8.rst`) pass every check they ran: electrical, slack, ir and clocks, and drc, lvs,
routing, placement, grid, parasitics, corners, power and macros. The function checks (lock, design,
bench, coverage, mutants) passed on the present testbench at commit b4fa727 (run `mut_release2`). No
whole sign-off run has been made on a8: one takes about six hours here, and the last (w2, on the
earlier layout r7) failed. Clock insertion misses its 350 ps target in our own measurement, and
every miss is a row of `signoff/pending`.

The block is one flat level, so the sign-off times it whole and no separate flat timing of a
hierarchy is needed. The RTL was frozen at commit ca431ec; two changes followed, each with its
reason in `runs/` and the documents: the clock selects as kit cells (commit 359dc13, from the
review of the test-mode constraints) and the lane front's admission of cut frames (commit ded46d4,
from two failing bench runs).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Drops, 64-byte IPv4 at 4x100GbE | 0 | 0, line rate 100.0% | testbench `ipv4_line`, sign-off bench check, `mut_release2`, b4fa727 |
| Drops, minimum IPv6 at 4x100GbE | 0 | 0, line rate 100.0% | testbench `ipv6_line`, sign-off bench check, `mut_release2`, b4fa727 |
| Testbench runs | pass | 12 of 12; two extra benches (16 runs) serve the coverage and mutants checks | sign-off bench check, `mut_release2`, b4fa727 |
| Coverage, lines and branches | 90% | 100% of lines and branches (98.3% and 97.5% by the main testbench alone) | sign-off coverage check, `mut_release2`, b4fa727 |
| Mutants caught, all modules | 85% of 30 | 96.7% (29 of 30), all by the main testbench | sign-off mutants check, `mut_release2`, b4fa727 |
| Mutants caught, control logic | 70% of 20 | 95% (19 of 20), all by the main testbench | sign-off mutants check, `mut_release2`, b4fa727 |
| Cells | about 50,000 planned | 135,766 after synthesis, 180,063 routed | a8, cb47cc3, own measurement |
| Utilization | 53% at RTL freeze | 53.41% routed | a8, cb47cc3, own measurement |
| SLVT share | at most 25% | 9.87% of cells | a8, cb47cc3, own measurement |
| Clock skew, core_clk and rx_clk, all modes | at most 80 ps | 66.6 ps core, 37.6 ps rx (41.2 ps in capture) | a8, cb47cc3, own measurement at SS |
| Clock insertion at SS from the pin, all modes | at most 350 ps | func 360.8 ps core, 393.4 ps rx; capture 359.0 and 399.8 ps; shift on scan_clk 533.5 and 559.2 ps; open | a8, cb47cc3, own measurement |
| Routing | no violation | 0 violations | a8, cb47cc3 |
| Setup and hold, func, shift and capture, SS and FF | 0 | met: func setup +32.3 ps core, +93.0 ps rx, +481.4 ps hclk; hold +12.6 ps at FF; shift setup +145.4 ps, hold +6.7 ps at FF | a8, cb47cc3, own timing on the flow's extraction |
| Sign-off slack, every mode and corner | pass | pass: worst setup +44.2 ps (func and capture at SS), worst hold +3.3 ps (shift at FF, input `mac1_data[61]`) | a8, cb47cc3, sign-off slack check |
| Slew, capacitance, port buffers | pass | pass | a8, cb47cc3, sign-off electrical check |
| Clock slew at TT, trees, port skew | pass | pass: clock slew at most 42.4 ps of 60 ps; port skew in shift 263.9 ps of 500 ps | a8, cb47cc3, sign-off clocks check |
| Static IR drop, M9 bump points as sources | at most 3% per rail | VDD 2.41% (16.9 mV), VSS 2.22%; macros at most 1.24% | a8, cb47cc3, sign-off ir check |
| Power at the sustained workload, TT | reported | 273.3 mW (macros 205.8 mW, estimates) | a8, cb47cc3, sign-off power check |
| DRC, LVS, routing, placement, grid, parasitics, corners, macros | pass | pass; 0 DRC violations | a8, cb47cc3, sign-off layout checks |
| Scan shift through every chain on the routed netlist | pass | 8 chains, 41,932 flops, pass | a8, own simulation |
| No unknown control output after reset, four states | pass | pass on RTL and routed netlist | a8, own simulation |
| Clock controllers on the routed netlist | two pulses per capture, no edge on a change of source | pass, 3 seeds, 60 captures per fast domain | a8, own simulation |
| Floorplan and scan targets on the routed layout | hold | 66 of 66 items pass | a8, own check |
| Equivalence, RTL to placed netlist | equal | equal (core, top, layout proofs) | placement of a5 to a8, 538231b |
| Whole sign-off run, all three modes | SIGNOFF PASS | not run on a8; the last, w2 on r7, was SIGNOFF FAIL | runs/signoff_r7_whole.rst |

Open items (each sign-off miss is a row of `signoff/pending`):

- Clock insertion at SS is 393.4 ps in the rx domain in func (399.8 ps in capture) and 360.8 ps in
  the core domain against 350 ps: the rx registers lie mostly at the strip's two ends, and the
  latest is reached through eleven buffers. In shift both fast domains miss by some 180 to 210 ps,
  because `scan_clk` enters on the west edge and its route to the test clock point and the scan
  gate take about 228 ps where a functional pin takes 60 ps. Slew aims of 40, 50 and 60 ps, other
  tree settings, a scripted trunk ahead of the tree builder and a limit on the sink clusters' span
  were tried (runs e1 to e6, g1 and g2); none gained more than the spread between equal runs in
  both domains at once.
- 1,679 clock gate clock pins read over 60 ps at TT in a8, up to 152.7 ps, on nets that span up to
  357 um from one driver; the sign-off's clock slew check counts register pins only. A 120 um
  limit on the sink clusters' span took them to 11 pins, up to 70.4 ps, at the tree step (g2), but
  made the rx tree 8 ps later; it is not in the default flow.
- Hold at FF in shift is met by only 3.3 ps, at the lane inputs into the rx domain's first
  registers (`mac1_data[61]`), less than the few picoseconds that flat timing at the chip may
  take from it.
- The shift round still inserts some 4,500 hold buffers, at held mac inputs into the rx domain's
  first registers: in shift one clock serves all domains and the rx tree is some 35 ps later than
  the core tree.
- At 64 tuple bits per hash cycle, four-beat IPv6 frames each cut by the next first beat arrive
  faster than the hash engine takes them, and those frames get hash 0 (specification, lane
  front).
- The lane front now refuses runs of one-beat frames beyond a stated length, a rule for the MAC
  written in the interface chapter (Admission and truncation).
- Two mutants survive (9 and 99): each changes a register only in the first cycle of an rx reset,
  and what the register feeds then is gated by the reset or reloaded before use, so no port shows
  it (verification chapter, Mutants). The main testbench's `registers` run once failed on a
  mutant with a frame truncated as full in a phase that does not expect it, and may do the same on
  the unmutated design under other clock phases; that was not investigated.
- The Murphi messages model, which follows the RTL's flush handshake step by step, leaves two open
  items: a core reset from generation 1 can clear an rx side that still admits, and a restart of
  one side while the other ends its handshake can end the new handshake on the old request fall
  and lose a frame uncounted. Both need crossing delays near their bounds (model checking chapter).
- Traffic with 1,514-byte frames at line rate drops 5.5 to 10.6% of its frames in the cycle model,
  in each of seven mixes with 64-byte frames per lane and across lanes, 1,514-byte frames alone
  included (runs/cycle_model.rst); the requirements' zero-drop workloads do not include it.
- The size is 3.6 times the planned 50,000 cells after routing; the lane fronts, the writers'
  record sets and the head slots dominate (runs/trial_netlist.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `surigao_rss` is the top, `surigao_core` the functional logic |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | top-level testbench, written from the interface chapter |
| `tests/` | unit benches, extra benches (`bench/`), scan, four-state and clock controller checks, own test inputs (`cases/`) |
| `model/` | Python reference model, cycle model, Murphi models (`make model`, outside CI) |
| `doc/` | specification, interface, integration notes, clock controllers in test, pin order, verification, coverage, model checking, design review |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and the flow's copy |
| `flow/` | flow settings and hooks: floorplan, macro and pin placement, grid, scan, clock trees, routing |
| `scripts/` | floorplan and scan check, layout measurements, netlist tools, bump feed points, pictures |
| `signoff/` | sign-off configuration, the locked limits, the bump feed points, open items |
| `runs/` | table of runs and run records |
| `views/` | hand-off views (LEF, Liberty at SS and FF, pin list), written by `make handoff` and `make views` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, Python
3.11 with pytest, the tools listed in `tools/README.rst`, and the sign-off command `signoff`, which
judges the design. The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the model's
tests, synthesis and the flow through placement, the floorplan and scan check (and its own test on
damaged copies of the placed design), the proofs that the placed netlist equals the RTL, and the
sign-off command's early run on the placed design. From a clean clone of commit 1d1aede it passed
in 42 minutes on this machine while other runs shared it.

    make signoff

rebuilds the layout from the committed files to GDS (`make route`, about 15 minutes on eight
threads from a clean build, the timing rounds included), builds the hand-off views, runs the whole
sign-off at eight jobs (run w2 took 6 hours 9 minutes at twelve jobs, most of it in the timing
audits; up to about 41 GB in use) and then the project's own checks: the area and clock
measurements, the scan, four-state and clock controller simulations on the routed netlist, and
the floorplan check on the routed layout. `make own-timing` times the final database in every mode
at SS and FF, `make handoff` builds the views and `make views` copies them into place, `make place`
stops after placement, `make unit-<name>` runs a unit bench, `make test-measure` and `make
test-netlist-sim` show the own checks failing on damaged inputs, and `make model` runs the Murphi
models.
