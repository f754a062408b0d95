# Surigao-RSS

Surigao-RSS is the receive-side scaling and flow-ordering partition of a lossless 8x100GbE capture
adapter. It takes four 100GbE lanes from the MAC complex, hashes each frame's flow with a symmetric
Toeplitz hash, looks up its queue, releases the frames of all lanes in timestamp order, packs them
as records into 512-byte segments for 32 host queues and sends the segments on a 512-bit
AXI4-Stream. It is one flat level in ASAP7 at a 1062.5 MHz core clock, with 21 SRAM macros and an
AHB-Lite register port, in three modes (functional, scan shift, at-speed capture).

![Routed layout](doc/images/layout.png)

The routed layout of run a8 on its 623.538 by 138.78 um strip: the eight banks in facing pairs in
the middle on the south edge, each lane's three regfiles beside the cluster, the indirection table
at the cluster's west end, the lane pins along the north edge and the stream on the south.

## Results

Release 1.0 (tag `v1.0`, `doc/release_1.0.rst`). The figures come from run w3: `make signoff` in a
clean checkout of commit 2d0808f on an empty build folder, which rebuilt layout a8 to GDS, built
the hand-off views, ran the whole sign-off and then the project's own checks
(`runs/signoff_w3.rst`). Later commits add documents, run records, open items and the seed sweep
(`make seed-sweep`), and change nothing that the layout or the sign-off reads.

| Target | Required | Measured (run w3, commit 2d0808f) |
|---|---|---|
| Drops, 64-byte IPv4 and minimum IPv6 at 4x100GbE | 0 | 0, line rate 100.0% (testbench `ipv4_line`, `ipv6_line`) |
| Testbench runs on the RTL | pass | 12 of 12 (two extra benches serve the coverage and mutants checks) |
| Testbench runs on the synthesized and the routed netlist | pass | 23 of 24: `registers` fails on the routed, scanned netlist in its shift phase (open) |
| Coverage, lines and branches | 90% | 100% and 100% (98.3% and 97.5% by the main testbench alone) |
| Mutants caught, all modules and control logic | 85% and 70% | 96.7% and 95.0% (survivors 9 and 99) |
| Equivalence, RTL to netlist (scan_en at 0); clock-domain crossings | pass | pass |
| Cells | about 50,000 planned | 135,844 after synthesis, 180,063 routed |
| Utilization; SLVT share | 53% at RTL freeze; at most 25% | 53.41%; 9.87% (own measurement) |
| Setup and hold, func, shift and capture, SS, TT, FF | met | setup +44.2 ps (func and capture at SS), hold +3.3 ps (shift at FF) |
| Slew, capacitance, port buffers | pass | pass |
| Clock slew at TT, trees, port skew | 60 ps; a tree to every register; 500 ps | 42.4 ps; pass; 263.9 ps in shift |
| Clock skew inside each fast domain, all modes | at most 80 ps | at most 66.6 ps core, 41.2 ps rx (own measurement at SS) |
| Clock insertion at SS from the pin, all modes | at most 350 ps | func 360.8 and 393.4 ps, capture 359.0 and 399.8 ps, shift 533.5 and 559.2 ps on `scan_clk` (core, rx; own measurement): open |
| Static IR drop, M9 bump points as sources | at most 3% per rail | VDD 2.41% (16.9 mV), VSS 2.22% |
| Power at the sustained workload, TT | reported | 273.3 mW (macros 205.8 mW, from the kit's estimates) |
| DRC, LVS, routing, placement, grid, parasitics, corners, macros | pass | pass; 0 DRC and 0 router violations |
| Outline | 86,400 to 86,600 um2 | 86,534.6 um2 |
| Hand-off views equal those just built | equal | equal (rebuilt check) |
| Scan shift through every chain, four-state check, clock controllers, on the routed netlist | pass | pass (own simulations) |
| Floorplan and scan targets on the routed layout | hold | 66 of 66 (own check) |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks passed, gatesim failed |

## Closed and open

The design is not signed off. Every check of the sign-off passed in w3 but gatesim, and the
project's own checks passed but the clock insertion measurement. Each miss is a row of
`signoff/pending`:

- The gate-level `registers` run fails from its shift phase on: it reads registers and sends
  frames with `scan_en` at 1, which only the RTL, without scan multiplexers, can serve. The fault is
  the testbench's; the run stays as it is (verification chapter, Limits).
- Clock insertion at SS misses 350 ps by 9 to 50 ps in func and capture and by 180 to 210 ps in
  shift, where `scan_clk` enters on the west edge. Eight trials of slew aims, tree settings, a
  scripted trunk and a limit on the sink clusters' span gained no more than the spread between
  equal runs (`runs/clock_structure.rst`); the best figures were 348.7 ps (core) and 390.7 ps (rx).
- The Murphi messages model of the flush handshake leaves two open items that need crossing
  delays near their bounds (model checking chapter).
- Four-beat IPv6 frames each cut by the next first beat can arrive faster than the hash engine
  takes them; those frames get hash 0 (specification, lane front).
- Over seeds 1 to 64 on the RTL (`make seed-sweep`), the `registers` run fails at 6 seeds and
  `truncation` at 2: one long frame truncated by a full lane buffer where the bench expects room.
  The sign-off's seeds pass. In the three seeds traced the design does what its specification says
  of long frames and strict order, and the bench expects too much; the other five are not traced
  (`runs/seed_sweep.rst`).

Weaknesses that the checks pass with: hold in shift at FF is met by only 3.3 ps at the lane inputs
(`mac1_data[61]`); 1,679 clock gate clock pins read over 60 ps at TT (up to 152.7 ps, own reading on
a8), which the clock slew check does not count; the shift round adds some 4,500 hold buffers;
mutants 9 and 99 cannot be seen at the ports; 1,514-byte traffic at line rate drops 5.5 to 10.6% in
the cycle model (`runs/cycle_model.rst`), outside the required workloads; runs of one-beat frames
beyond a stated length are refused (interface chapter, Admission and truncation); the size is 3.6
times the planned 50,000 cells (`runs/trial_netlist.rst`). The integration notes list what the chip
must know of these.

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
3.11 with pytest, the tools that `tools/README.rst` lists with their versions and steps, and the
sign-off command `signoff` (1.6d), which judges the design. The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the model's
tests, synthesis and the flow through placement, the floorplan and scan check (and its own test on
damaged copies of the placed design), the proofs that the placed netlist equals the RTL, the
sign-off command's early run on the placed design and the hand-off scripts' tests. From a clean
clone of commit cdce058 it passed in 27 minutes on this machine, with an empty HOME.

    make signoff

rebuilds the layout to GDS (`make route`: 8 minutes here from an empty build folder, at the
default eight threads, which the layout needs to repeat exactly), builds the hand-off views
(`make handoff`), runs the whole sign-off at eight jobs (`SIGNOFF_THREADS`; w3 took 3 hours 4
minutes at twelve, in up to 37 GB) and then the project's own checks: the area and clock
measurements, the scan, four-state and clock controller simulations on the routed netlist, and
the floorplan check on the routed layout. `make views` copies the built views into `views/`, `make
own-timing` times the final database in every mode at SS and FF, `make place` stops after
placement, `make unit-<name>` runs a unit bench, `make test-measure` and `make test-netlist-sim`
show the own checks failing on damaged inputs, `make seed-sweep` runs two testbench runs over 64
seeds each, and `make model` runs the Murphi models.
