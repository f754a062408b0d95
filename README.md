# Surigao-RSS

Surigao-RSS is the receive-side scaling and flow-ordering partition of a lossless 8x100GbE capture
adapter. It takes four 100GbE lanes from the MAC complex, hashes each frame's flow with a symmetric
Toeplitz hash, looks up its queue, releases the frames of all lanes in timestamp order, packs them
as records into 512-byte segments for 32 host queues and sends the segments on a 512-bit
AXI4-Stream. It is one flat level in ASAP7 at a 1062.5 MHz core clock, with 21 SRAM macros and an
AHB-Lite register port, in three modes (functional, scan shift, at-speed capture).

![Routed layout](doc/images/layout.png)

The routed layout of run t6 on its 623.538 by 138.78 um strip: the eight banks in facing pairs in
the middle on the south edge, each lane's three regfiles beside the cluster, the indirection table
at the cluster's west end, the lane pins along the north edge and the stream on the south.

## Results

The figures come from run w9: `make signoff` in a clean checkout of commit 029ed2f on an empty
build folder, which rebuilt layout t6 to GDS, built the hand-off views, ran the whole sign-off and
then the project's own checks (`runs/signoff_w9.rst`). The RTL is that of commit 6881cfa, and the
layout that of `runs/layout_t6.rst`. Later commits change only documents and run records.

| Target | Required | Measured (run w9, commit 029ed2f) |
|---|---|---|
| Drops, 64-byte IPv4 and minimum IPv6 at 4x100GbE | 0 | 0, line rate 100.0% (testbench `ipv4_line`, `ipv6_line`, with timestamps 0 to 16 rx cycles behind arrival in `lag_line` and `lag_spread`; at 32 seeds each with `TIMEOUT` 384 to 4,096, `make timeout-range`) |
| Testbench runs on the RTL | pass | 12 of 12 (two extra benches serve the coverage and mutants checks) |
| Testbench runs on the synthesized and the routed netlist | pass | 23 of 24: all 12 runs on the synthesized netlist and 11 on the routed one, from four starting states each; `registers` open (below) |
| Coverage, lines and branches | 90% | 100% and 100% (main testbench alone 98.3% and 97.7%) |
| Mutants caught, all modules and control logic | 85% and 70% | 96.7% and 95.0%, all by the main testbench (survivors 10 and 99) |
| Equivalence, RTL to netlist (scan_en at 0); clock-domain crossings | pass | pass: every output, register, clock, reset and macro input proved equal; 14 of 14 crossing items |
| Cells | about 50,000 planned | 138,681 after synthesis, 176,358 routed |
| Utilization; SLVT share | 53% at RTL freeze; at most 25% | 53.46%; 9.34% (own measurement) |
| Setup and hold, func, shift and capture, SS, TT, FF | met | setup +20.1 ps (func and capture at SS); hold +8.4 ps (capture at FF), +9.7 ps in shift and +12.0 ps in func at FF |
| Slew, capacitance, port buffers | pass | pass |
| Clock slew at TT, trees, port skew | 60 ps; a tree to every register; 500 ps | 47.0 ps; pass; 250.9 ps |
| Clock skew inside each fast domain, all modes | at most 80 ps | at most 53.2 ps core, 39.8 ps rx (own measurement at SS) |
| Clock insertion at SS from the pin, all modes | at most 350 ps | func 341.7 and 385.4 ps, capture 339.8 and 383.5 ps, shift 480.4 and 523.6 ps on `scan_clk` (core, rx; own measurement): open in rx and in shift |
| Static IR drop, M9 bump points as sources | at most 3% per rail | 1.68% (11.8 mV), worst rail |
| Power at the sustained workload, TT | reported | 279.5 mW (macros 206.2 mW, from the kit's estimates) |
| DRC, LVS, routing, placement, grid, parasitics, corners, macros | pass | pass; 0 DRC and 0 router violations |
| Outline | 86,400 to 86,600 um2 | 86,534.6 um2 |
| Hand-off views equal those just built | equal | equal (rebuilt check) |
| Scan shift through every chain, four-state check, clock controllers, on the routed netlist | pass | pass (own simulations) |
| Floorplan and scan targets on the routed layout | hold | 66 of 66 (own check) |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, gatesim open (the `registers` run); the own clock measurement fails on insertion |

## Closed and open

The design is not signed off. Each open item is a row of `signoff/pending`:

- The gate-level `registers` run fails from its shift phase on: it reads registers and sends
  frames with `scan_en` at 1, which only the RTL, without scan multiplexers, can serve. The fault is
  the testbench's; the run stays as it is (verification chapter, Limits).
- Clock insertion at SS misses 350 ps by 34 to 35 ps in the rx domain in func and capture and by
  130 to 174 ps in shift, where `scan_clk` enters on the west edge and takes 192 ps to the
  controllers' selects; the core domain meets it in func and capture. Every figure is below the
  one listed at release 1.0. Tree settings, a scripted trunk and a limit on the sink clusters' span
  gained no more than the spread between equal runs (`runs/clock_structure.rst`).
- Over seeds 1 to 16 (`make seed-sweep`), the two mixes with 1,514-byte frames lose more than the
  specification's 10.6% at 6 of 32 seeds (up to 18.1% of short runs); the sign-off's seed passes and
  the cause is not traced (verification chapter, Limits).
- The Murphi messages model of the flush handshake leaves two open items that need crossing
  delays near their bounds (model checking chapter).

Hold is met at every input and register in every mode at SS, TT and FF, with no hold delay asked
of the chip. The layout needs no ECO script or metal change beyond the flow's own stages.

Weaknesses that the checks pass with: setup at SS is met by 20.1 ps; zero drops hold at the rated
core period with about 1% to spare (frames are lost at 0.96 ns) and with `TIMEOUT` from 384 up,
while 256 and 128 lose frames at a few seeds; the lane buffer unit target judges a run by its last
line only, so a failed assertion alone does not fail it; mutants 10 and 99 cannot be seen at the
ports; runs of one-beat frames beyond a stated length are refused (interface chapter, Admission
and truncation); the size is 3.5 times the planned 50,000 cells (`runs/trial_netlist.rst`). The
integration notes list what the chip must know of these.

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
clone of commit 95d8837 it passed in 28 minutes on this machine, with an empty HOME.

    make signoff

rebuilds the layout to GDS (`make route`: 10 minutes here from an empty build folder, at the default
eight threads, which the layout needs to repeat exactly), builds the hand-off views (`make
handoff`), runs the whole sign-off at eight jobs (`SIGNOFF_THREADS`) and then the project's own
checks: the area and clock measurements, the scan, four-state and clock controller simulations on
the routed netlist, and the floorplan check on the routed layout. `make views` copies the built
views into `views/`, `make own-timing` times the final database in every mode at SS and FF, `make
place` stops after placement, `make unit-<name>` runs a unit bench, `make test-measure` and `make
test-netlist-sim` show the own checks failing on damaged inputs, `make seed-sweep` runs every
testbench run and part over 16 seeds, `make timeout-range` runs `lag_line` over the stated flush
timeouts and `lag_spread`, and `make model` runs the Murphi models. The target fails when
any step failed. Run w9, at twelve jobs, took 3 hours 17 minutes from the empty build folder to the
last own check.
