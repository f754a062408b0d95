# Surigao-RSS

Surigao-RSS is the receive-side scaling and flow-ordering partition of a lossless 8x100GbE capture
adapter. It takes four 100GbE lanes from the MAC complex, hashes each frame's flow with a symmetric
Toeplitz hash, looks up its queue, releases the frames of all lanes in timestamp order, packs them
as records into 512-byte segments for 32 host queues and sends the segments on a 512-bit
AXI4-Stream. It is one flat level in ASAP7 at a 1062.5 MHz core clock, with 21 SRAM macros and an
AHB-Lite register port, in three modes (functional, scan shift, at-speed capture).

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run r5 (layout commit d162c08, RTL frozen at ca431ec) on
its 623.538 by 138.78 um strip: the eight banks in facing pairs in the middle on the south edge,
each lane's three regfiles beside the cluster, the indirection table at the cluster's west end,
the lane pins along the north edge and the stream under the bank channels on the south.

## Status

The design is not signed off. The frozen RTL is synthesized, placed, given clock trees, routed and
streamed to GDS by `make`. The route leaves violations at the regfile pins. The whole sign-off run
on that layout was started and did not finish in this pass. Twelve checks passed, the functional
and shift timing reports were written, the gate-level, power and LVS checks were still running when the run
was stopped, and DRC was left out after a first run showed it would take hours
(`runs/signoff_r5.rst`). Every miss seen stands in `signoff/pending`. The figures below come from
the runs named, on the commit given; `runs/runs.csv` lists every run that decided something, and
`runs/first_pass.rst` and `runs/trial_netlist.rst` explain them.

RTL freeze: the RTL is frozen at commit ca431ec. The routed design of the frozen RTL (run r4) has
29,623 um2 of cells, 329 um2 of taps and 14,968 um2 of macros. At 53% utilization that area gives
a 4.5:1 strip with a die of 623.538 by 138.78 um (86,535 um2) and a core of 621.378 by 136.62 um,
which the floorplan uses. On it the routed design (r5) fills 52.9%. From now on an RTL change
needs a reason from a report, a review row or a failing test, and is recorded in `runs/`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Drops, 64-byte IPv4 at 4x100GbE | 0 | 0, line rate 100.0% | testbench `ipv4_line`, ca431ec |
| Drops, minimum IPv6 at 4x100GbE | 0 | 0, line rate 100.0% | testbench `ipv6_line`, ca431ec |
| Testbench runs | 12 pass | 12 pass, and 11 runs of two extra benches | sign-off bench check, 5a26161 |
| Coverage, lines and branches | 90% | 99.75% of lines, 99.86% of branches | sign-off coverage check, 5a26161 |
| Mutants caught, all modules | 85% of 30 | 96.7% (29 of 30) | sign-off mutants check, 5a26161 |
| Mutants caught, control logic | 70% of 20 | 95% (19 of 20) | sign-off mutants check, 5a26161 |
| Cells | about 50,000 planned | 136,101 after synthesis, 173,221 routed | r5, d162c08 |
| Hash slice | 64 to 96 bits | 64 | runs/trial_netlist.rst |
| Placed setup slack at SS, core_clk | within 5% (-47 ps) | -9 ps on 626.94 x 139.32 um (p12); -87 ps on the frozen outline (p13), open | p12, p13 |
| Placed setup slack at SS, rx_clk | within 5% (-62 ps) | +58 ps | p13, d162c08 |
| Placed setup slack at SS, hclk | within 5% (-200 ps) | +581 ps | p13, d162c08 |
| Utilization | 53% at RTL freeze | 52.9% routed | r5, d162c08 |
| SLVT share | at most 25% | 4.0% of cells | r5, d162c08 |
| Clock skew, core_clk and rx_clk, all modes | at most 80 ps | 76 ps core, 85 ps rx (func), open | r5, own measurement |
| Clock insertion at SS from the pin, all modes | at most 350 ps | 606 ps core, 649 ps rx, open | r5, own measurement |
| Routing | no violation | 2,839 violations left at the regfile pins, open | r5, d162c08 |
| Setup slack at SS, extracted, func | 0 | -23.9 ps on core_clk (three endpoints), open | r5, sign-off timing report |
| Hold slack, func, SS, TT and FF | 0 | +6 ps at FF | r5, sign-off timing report |
| Setup and hold in shift at SS | 0 | setup -462 ps (scan_en into the controllers), hold -299 ps (configuration crossings), open | r5, sign-off timing report |
| Slew limit at SS | 320 ps | 32 pins over, up to 400 ps on the scan enable tree, open | r5, sign-off timing report |
| Scan shift through every chain on the routed netlist | pass | 8 chains, 41,600 flops, pass | r5, own simulation |
| No unknown control output after reset, four states | pass | pass on RTL and routed netlist | r5, own simulation |
| Clock controllers on the routed netlist | two pulses per capture, no edge on a change of source | pass, 3 seeds | r5, own simulation |
| Floorplan and scan targets on the routed layout | hold | 59 of 59 items pass | r5, own check |
| Whole sign-off run, all three modes | SIGNOFF PASS | no verdict: stopped with 12 checks passed, the rest not reported, open | r5, runs/signoff_r5.rst |

Open items (each sign-off failure is a row of `signoff/pending`):

- Setup at SS misses by 23.9 ps on the rejoin compare and by a few ps on two other core paths
  after extraction; a timing ECO on the routed database is not written yet.
- The detailed route leaves about 2,800 violations at the regfile pins, which stand 24 nm from the
  ends of the macro's own M4 supply straps (runs/first_pass.rst). The route stage saves the
  database with them so that the GDS and sign-off report them.
- Clock insertion at SS is 606 ps (core) and 649 ps (rx) against 350 ps, and rx skew 85 ps
  against 80 ps. The placed M7 trunk along the strip's mid-height and the dedicated scan_clk
  route are not built.
- The scan enable tree leaves 32 pins over the slew limit. In shift, scan_en's 4 ns budget misses
  the controllers' falling-edge flops by 462 ps, and the configuration crossings miss hold by up to
  299 ps because the shift constraints carry no hold exception for them.
- The core clock misses the 5% placement bound on the frozen outline (-87 ps, p13), while the
  same RTL met it at -9 ps on a 0.5% larger outline (p12); placement moves core slack by up to
  100 ps with small changes.
- The whole sign-off run has not finished; DRC takes hours at one job on this die and was left
  out of the second run.
- Two extra bench runs fail on the RTL as it stands: a lane front refuses frames while four wait
  for their descriptor write, a limit the interface chapter does not state (doc/verification.rst).
- The size is 3.5 times the planned 50,000 cells after routing; the lane fronts, the writers'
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

rebuilds the layout from the committed files to GDS (`make route`, about 20 minutes on eight
threads) and runs the whole sign-off (several hours at this size, most of them in the gate-level
and DRC checks, with about 25 GB in use) and then the project's own checks: the area and clock measurements, the scan,
four-state and clock controller simulations on the routed netlist, and the floorplan check on the
routed layout. `make place` stops after placement, `make unit-<name>` runs a unit bench, `make
test-measure` and `make test-netlist-sim` show the own checks failing on damaged inputs, and `make
model` runs the Murphi models.
