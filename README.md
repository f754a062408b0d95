# Surigao-RSS

Surigao-RSS is the receive-side scaling and flow-ordering partition of a lossless 8x100GbE capture
adapter. It takes four 100GbE lanes from the MAC complex, hashes each frame's flow with a symmetric
Toeplitz hash, looks up its queue, releases the frames of all lanes in timestamp order, packs them
as records into 512-byte segments for 32 host queues and sends the segments on a 512-bit
AXI4-Stream. It is one flat level in ASAP7 at a 1062.5 MHz core clock, with 21 SRAM macros and an
AHB-Lite register port, in three modes (functional, scan shift, at-speed capture).

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run r7 (layout commit 59d3701, RTL frozen at ca431ec) on
its 623.538 by 138.78 um strip: the eight banks in facing pairs in the middle on the south edge,
each lane's three regfiles beside the cluster, the indirection table at the cluster's west end,
the lane pins along the north edge and the stream under the bank channels on the south.

## Status

The design is not signed off. The frozen RTL is synthesized, placed, given clock trees, routed with
no router violation, repaired on its extracted wires and streamed to GDS by `make` (run r7, layout
commit 59d3701; rebuilt at commits c640926, 15973e6 and 204bc7a from the committed files with the
same netlist and DEF). The whole sign-off ran on that layout in all three modes, with the
constraints of commit 5c11ada, which stop the timer clocks at the controllers' output selects in
the test modes (run w2, `runs/signoff_r7_whole.rst`), and ended SIGNOFF FAIL after 6 hours 9
minutes: 24 checks passed; ir (VDD drop at four regfiles) and clocks (clock slew at TT, the
scan_en samplers) failed on misses that were not yet open items; slack (shift and capture) and
electrical were open. Every sign-off failure now stands in `signoff/pending`. The
figures below come from the runs named, on the commit given; `runs/runs.csv` lists every run that
decided something, and `runs/closure.rst`, `runs/first_pass.rst` and `runs/trial_netlist.rst`
explain them.

Commits after 59d3701 changed the test-mode constraints (commit 5c11ada), added two trials that the
layout built by `make` does not take, and updated the documents. `make test-mode-eco` runs timing
rounds on the routed design under the shift and then the capture constraints (trial e2);
`make clock-trial` takes r7's placement through the tree and routing again with scan_clk's own
route, edits at the controllers' output selects and the scan ports, a tree of stronger buffers
with a slew aim, and the controllers' timer flops delayed into their domains, then through those
rounds (trials k1 to k6). In our own timing k5 meets setup and hold in every mode at SS and FF,
and k6, whose trees' upper nets run on M6 and M7, meets the skew target in both fast domains and
every mode but shift at FF (2 ps short on three ends); clock insertion stays open in both.

Timing is flat: the block is one level, so the sign-off times it whole and no separate flat
timing of a hierarchy is needed.

RTL freeze: the RTL is frozen at commit ca431ec. The routed design of the frozen RTL (run r4) has
29,623 um2 of cells, 329 um2 of taps and 14,968 um2 of macros. At 53% utilization that area gives
a 4.5:1 strip with a die of 623.538 by 138.78 um (86,535 um2) and a core of 621.378 by 136.62 um,
which the floorplan uses. On it the routed design (r7) fills 52.71%. From now on an RTL change
needs a reason from a report, a review row or a failing test, and is recorded in `runs/`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Drops, 64-byte IPv4 at 4x100GbE | 0 | 0, line rate 100.0% | testbench `ipv4_line`, ca431ec |
| Drops, minimum IPv6 at 4x100GbE | 0 | 0, line rate 100.0% | testbench `ipv6_line`, ca431ec |
| Testbench runs | 12 pass | 12 pass, and 11 runs of two extra benches | sign-off bench check, 5a26161 |
| Coverage, lines and branches | 90% | 99.75% of lines, 99.86% of branches | sign-off coverage check, 5a26161 |
| Mutants caught, all modules | 85% of 30 | 96.7% (29 of 30) | sign-off mutants check, 5a26161 |
| Mutants caught, control logic | 70% of 20 | 95% (19 of 20) | sign-off mutants check, 5a26161 |
| Cells | about 50,000 planned | 136,101 after synthesis, 177,748 routed | r7, 59d3701, own measurement |
| Hash slice | 64 to 96 bits | 64 | runs/trial_netlist.rst |
| Placed setup slack at SS, every clock | within 5% (core -47 ps, rx -62 ps) | +29.9 ps, worst over all clocks | r7 placement repair, 59d3701 |
| Utilization | 53% at RTL freeze | 52.71% routed | r7, 59d3701, own measurement |
| SLVT share | at most 25% | 11.23% of cells | r7, 59d3701, own measurement |
| Clock skew, core_clk and rx_clk, all modes | at most 80 ps | func: 108.4 ps core, 89.3 ps rx; shift 73.7 and 54.4 ps; capture 109.4 and 90.3 ps; open. Trial k6: 65.3 and 67.8 ps in every mode | r7 (59d3701), k6 (ea414a5), own measurement |
| Clock insertion at SS from the pin, all modes | at most 350 ps | func: 433 ps core, 457 ps rx; shift on scan_clk 808 and 838 ps; open. Trial k6: func 372 and 413 ps, shift 535 and 579 ps | r7 (59d3701), k6 (ea414a5), own measurement |
| Routing | no violation | 0 violations | r7, 59d3701 |
| Setup slack at SS, extracted, func | 0 | +23.1 ps core_clk, +127.9 ps rx_clk, +562.2 ps hclk | r7, sign-off |
| Hold slack, func, SS, TT and FF | 0 | +32.1, +23.2 and +12.5 ps | r7, sign-off |
| Setup and hold in shift | 0 | setup -78.2 ps (scan_en into the controllers' samplers, 2 ends); hold -143.4 ps at SS (scan_in into three chains' first flops and four SI pins, 7 ends; 538 ends at FF, -99.9 ps) and -208.1 ps at 35 held outputs of the hclk domain; open. Trials k4 and k5: met at SS and FF in own timing | r7 with the constraints of 5c11ada, sign-off run w2 |
| Hold in capture | 0 | -10.8 ps at SS, -15.4 ps at FF (16 ends), register port inputs into the hclk domain, open. Trials k4 and k5: met in own timing | r7, sign-off run w2 |
| Clock slew at the registers at TT | 60 ps | 78.6 ps, 271 pins over; open | r7, sign-off run w2 |
| Slew limit at SS | 320 ps | 2 pins over (the controllers' output selects' test_mode inputs, 335.6 ps), open; the clock trial buffers them | r7, sign-off run w2 |
| DRC, LVS, power | pass | pass: DRC 3 of 3 (177 of 882 windows), LVS 7 of 7 with the macros as their LEF pins, power 6 of 6 | r7, sign-off run w2 |
| Static IR drop, M9 bump points as sources | at most 3% per rail | VSS 1.42%; VDD 10.83% at one node of each lane's data_high regfile (9.69 to 10.83%), 1.4% or less elsewhere; open | r7, sign-off run w2 |
| Scan shift through every chain on the routed netlist | pass | 8 chains, 41,600 flops, pass | r7, own simulation |
| Every scan enable follows scan_en | all | 41,600 of 41,600 | r7, own chain trace |
| No unknown control output after reset, four states | pass | pass on RTL and routed netlist | r7, own simulation |
| Clock controllers on the routed netlist | two pulses per capture, no edge on a change of source | pass, 3 seeds | r7, own simulation |
| Floorplan and scan targets on the routed layout | hold | 59 of 59 items pass | r7, own check |
| Whole sign-off run, all three modes | SIGNOFF PASS | SIGNOFF FAIL: 24 passed; ir and clocks failed, slack and electrical open; every miss now in the open items | r7 with the constraints of 5c11ada, run w2, runs/signoff_r7_whole.rst |

Open items (each sign-off failure is a row of `signoff/pending`):

- In shift, the held outputs of the hclk domain miss hold by up to 208 ps and scan inputs into
  three chains' first flops by up to 143 ps, and scan_en reaches the controllers' samplers 78 ps
  late; in capture, the register port's inputs reach the hclk domain up to 15 ps early (run w2).
  All come from scan_clk: placement's repair buffered it as data on the 424 um from its west pin
  to the controllers (404 ps), so the domains behind the controllers take it some 350 ps after
  the hclk domain, while the budgets count from its mean arrival; and the flow repairs only the
  functional mode. The clock trial (scan_clk's own route and timing rounds under the shift and
  capture constraints, runs k4 and k5) meets every mode at SS and FF in our own timing; the
  layout that `make` builds does not take it yet, and sign-off has not judged it.
- The controllers' output selects have two test_mode inputs at 335.6 ps against the 320 ps slew
  limit, and 13 scan ports meet logic with no buffer (run w2); the clock trial buffers both.
- Clock insertion at SS is 433 ps (core) and 457 ps (rx) against 350 ps, and skew is 108 ps (core)
  and 89 ps (rx) against 80 ps in the functional mode; 808 and 838 ps on scan_clk in shift. The
  clock trial k6 reaches 372 and 413 ps, 65.3 and 67.8 ps of skew, and 535 and 579 ps in shift,
  with a slew aim that takes the core tree from 13 to 11 levels, the timer flops delayed into
  their domains and the trees' upper nets on M6 and M7; the rx tree keeps 14 levels to the lane
  buffers at the strip's ends. The placed M7 trunk of the plan is not built (runs/closure.rst).
- The clock check (run w2) fails on 271 register clock pins over its 60 ps slew limit at TT
  (78.6 ps at a lane synchronizer; r7's tree has BUFx4 leaves), on scan_clk driving the two scan_en
  samplers with no tree between, and on those samplers taking scan_clk 700 ps ahead of its mean
  arrival (500 ps allowed). The clock trial's slew aim of 80 ps would break the 60 ps limit; the
  next tree aims below it.
- Static IR drop on VDD reaches 10.83% (75.8 mV) against 3% at one node of each lane's data_high
  regfile, while the three other regfiles of each lane, the other macros and every standard cell
  stay at or under 1.4% and VSS at 1.42% (run w2). Over each data_high regfile only the VSS strap
  of the M7 pair (10.8 um pitch) crosses the 8.4 um wide macro, so its VDD has no via up to M7
  there; the M7 straps' pitch or offset, or an M7 stripe in the macro grid, is the fix.
- Two extra bench runs fail on the RTL as it stands: a lane front refuses frames while four wait
  for their descriptor write, a limit the interface chapter does not state (doc/verification.rst).
- The size is 3.6 times the planned 50,000 cells after routing; the lane fronts, the writers'
  record sets and the head slots dominate (runs/trial_netlist.rst).
- Mutants 8 and 100 survive: each changes a register only in the first cycle of an rx reset,
  which the ports do not show.
- Traffic with 1,514-byte frames at line rate drops 5.5 to 10.6% of its frames in the cycle model,
  in each of seven mixes with 64-byte frames per lane and across lanes, 1,514-byte frames alone
  included (runs/cycle_model.rst); the requirements' zero-drop workloads do not include it.
- The Murphi messages model, which follows the RTL's flush handshake step by step, leaves two open
  items: a core reset from generation 1 can clear an rx side that still admits, and a restart of
  one side while the other ends its handshake can end the new handshake on the old request fall
  and lose a frame uncounted. Both need crossing delays near their bounds (doc/model_checking.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `surigao_rss` is the top, `surigao_core` the functional logic |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | top-level testbench, written from the interface chapter |
| `tests/` | unit benches, extra benches (`bench/`), scan, four-state and clock controller checks, own test inputs (`cases/`) |
| `model/` | Python reference model, cycle model, Murphi models (`make model`, outside CI) |
| `doc/` | specification, interface, integration notes, verification, coverage, model checking, design review |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and the flow's copy |
| `flow/` | flow settings and hooks: floorplan, macro and pin placement, grid, scan, clock trees, routing |
| `scripts/` | floorplan and scan check, layout measurements, netlist tools, bump feed points, pictures |
| `signoff/` | sign-off configuration, the locked limits, the bump feed points, open items |
| `runs/` | table of runs and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, Python
3.11 with pytest, the tools listed in `tools/README.rst`, and the sign-off command `signoff`, which
judges the design. The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the model's
tests, synthesis and the flow through placement, the floorplan and scan check (and its own test on
damaged copies of the placed design), the proofs that the placed netlist equals the RTL, and the
sign-off command's early run on the placed design.

    make signoff

rebuilds the layout from the committed files to GDS (`make route`, about 15 minutes on eight
threads from a clean build) and runs the whole sign-off at eight jobs (run w2 took 6 hours 9
minutes at twelve jobs, most of it in the timing audits, which run two at a time on one core
each; up to about 41 GB in use) and then
the project's own checks: the area and clock measurements, the scan, four-state and clock
controller simulations on the routed netlist, and the floorplan check on the routed layout. `make place` stops after placement, `make unit-<name>` runs a unit bench, `make
test-measure` and `make test-netlist-sim` show the own checks failing on damaged inputs, and `make
model` runs the Murphi models. `make test-mode-eco` and `make clock-trial` run the two trials that
the layout built by `make` does not take (runs/closure.rst).
