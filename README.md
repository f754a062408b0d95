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
no router violation, repaired on its extracted wires and streamed to GDS by `make` (run r7). The
whole sign-off ran on that layout in all three modes for 3 hours 20 minutes without reaching its
verdict: 23 checks reported (17 passed, 3 had nothing to judge; drc failed only on a stale open-item
row; slack failed in shift and capture; electrical is open), and ir, clocks, the constraint audits
and the last checks had not. Every sign-off failure seen stands in `signoff/pending`, and
`runs/signoff_r7.rst` holds the excerpts of the reports. The figures below come from the runs named,
on the commit given; `runs/runs.csv` lists every run that decided something, and `runs/closure.rst`,
`runs/first_pass.rst` and `runs/trial_netlist.rst` explain them.

Commits after 59d3701 changed the shift constraints (the sign-off's early check passes on them),
moved the timing ECO hook into `tools/` without changing its commands, and updated the documents;
the layout that `make` builds from them is r7's.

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
| Clock skew, core_clk and rx_clk, all modes | at most 80 ps | func: 108.4 ps core, 89.3 ps rx; shift 73.7 and 54.4 ps; capture 109.4 and 90.3 ps; open | r7, own measurement |
| Clock insertion at SS from the pin, all modes | at most 350 ps | func: 433 ps core, 457 ps rx; shift on scan_clk 808 and 838 ps; open | r7, own measurement |
| Routing | no violation | 0 violations | r7, 59d3701 |
| Setup slack at SS, extracted, func | 0 | +23.1 ps core_clk, +127.9 ps rx_clk, +562.2 ps hclk | r7, sign-off |
| Hold slack, func, SS, TT and FF | 0 | +32.1, +23.2 and +12.5 ps | r7, sign-off |
| Setup and hold in shift | 0 | setup -78 ps (scan_en into the controllers' samplers); hold -433 ps on 45,080 SI pins and -275 ps at the 625 held outputs (timer clocks reach the domains), open | r7, sign-off |
| Hold in capture | 0 | -15.4 ps at FF, register port inputs into the hclk domain, open | r7, sign-off |
| Slew limit at SS | 320 ps | 2 pins over (the controllers' output gates, 335.6 ps), open | r7, sign-off |
| DRC, LVS, power | pass | pass (DRC's only failure was a stale open-item row, since removed); IR drop not reported | r7, sign-off |
| Scan shift through every chain on the routed netlist | pass | 8 chains, 41,600 flops, pass | r7, own simulation |
| Every scan enable follows scan_en | all | 41,600 of 41,600 | r7, own chain trace |
| No unknown control output after reset, four states | pass | pass on RTL and routed netlist | r7, own simulation |
| Clock controllers on the routed netlist | two pulses per capture, no edge on a change of source | pass, 3 seeds | r7, own simulation |
| Floorplan and scan targets on the routed layout | hold | 59 of 59 items pass | r7, own check |
| Whole sign-off run, all three modes | SIGNOFF PASS | no verdict: 23 checks reported, functional timing met, shift and capture hold open; ir, clocks and the constraint audits had not reported, open | r7, runs/signoff_r7.rst |

Open items (each sign-off failure is a row of `signoff/pending`):

- In shift, the timer clocks core_clk and rx_clk reach the domains through the controllers'
  output gates, which case analysis does not close, so SI pins and held outputs show hold misses
  of up to 433 ps that launch on a timer clock and capture on scan_clk. Making the clocks
  asynchronous there removed them but left the crossings unbounded, which the sign-off's
  constraint check fails, so it was taken back; the timer clocks need stopping at the output gates
  by name. With them gone, scan_in to the rx chains' first flops misses hold by up to 124 ps in an
  own timing run without parasitics, and the scan_en samplers miss setup by 78 ps: both budgets
  count from scan_clk's mean arrival (770 ps, after 424 um without the dedicated route), while
  the samplers and chain inputs sit at the pins.
- The whole sign-off run on r7 gave no verdict in this pass (3 hours 20 minutes at eight jobs):
  ir, clocks, the constraint audits and the last checks had not reported (runs/signoff_r7.rst).
- In capture, the register port's inputs reach the hclk domain on scan_clk up to 15 ps early, and
  the flow does not time that mode. The controllers' output gates have two inputs at 335.6 ps
  against the 320 ps slew limit, and the scan ports drive logic with no buffer.
- Clock insertion at SS is 433 ps (core) and 457 ps (rx) against 350 ps, and skew is 108 ps (core)
  and 89 ps (rx) against 80 ps in the functional mode. The controllers now sit under the clock
  pins (insertion was 606 and 649 ps with them at the west edge), but the placed M7 trunk along
  the strip's mid-height is not built; three tree settings tried on the way did not help
  (runs/closure.rst). In shift, scan_clk runs 424 um from its west-edge pin to the controllers
  without the dedicated M7 route, and insertion there is 808 and 838 ps.
- Two extra bench runs fail on the RTL as it stands: a lane front refuses frames while four wait
  for their descriptor write, a limit the interface chapter does not state (doc/verification.rst).
- The size is 3.6 times the planned 50,000 cells after routing; the lane fronts, the writers'
  record sets and the head slots dominate (runs/trial_netlist.rst).
- Mutants 8 and 100 survive: each changes a register only in the first cycle of an rx reset,
  which the ports do not show.
- Traffic that mixes continuous 1,514-byte frames with minimum frames can drop frames in the cycle
  model (runs/cycle_model.rst); the requirements' zero-drop workloads do not include it.
- The Murphi messages model checks a flush handshake that differs in its step order from the one in
  the RTL (doc/model_checking.rst).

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

rebuilds the layout from the committed files to GDS (`make route`, about 25 minutes on eight
threads) and runs the whole sign-off at eight jobs (over three hours at this size, most of them in
the DRC windows, the gate-level runs and the timing audits, with up to about 38 GB in use) and then
the project's own checks: the area and clock measurements, the scan, four-state and clock
controller simulations on the routed netlist, and the floorplan check on the routed layout. `make place` stops after placement, `make unit-<name>` runs a unit bench, `make
test-measure` and `make test-netlist-sim` show the own checks failing on damaged inputs, and `make
model` runs the Murphi models.
