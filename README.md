# Surigao-RSS

Surigao-RSS is the receive-side scaling and flow-ordering partition of a lossless 8x100GbE capture
adapter. It takes four 100GbE lanes from the MAC complex, hashes each frame's flow with a symmetric
Toeplitz hash, looks up its queue, releases the frames of all lanes in timestamp order, packs them
as records into 512-byte segments for 32 host queues and sends the segments on a 512-bit
AXI4-Stream. It is one flat level in ASAP7 at a 1062.5 MHz core clock, with 21 SRAM macros and an
AHB-Lite register port, in three modes (functional, scan shift, at-speed capture).

![Placed trial netlist](doc/images/placement.png)

The picture shows the placed trial netlist (run p10, commit d7496e3) on its 570 by 127 um strip: the eight
banks in facing pairs in the middle on the south edge, the lane regfiles beside them, the
indirection table at the cluster's west end, the lane pins along the north edge and the stream
under the bank channels on the south.

## Status

The design is not signed off. The RTL is complete at full size, passes its twelve testbench runs
and is placed on the designed floorplan with scan and clock gates in. Clock trees, routing, the
full sign-off run and RTL freeze are not done yet. The figures below come from the runs named, on
the commit given; `runs/runs.csv` lists every run that decided something.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Drops, 64-byte IPv4 at 4x100GbE | 0 | 0, line rate 100.0% | testbench `ipv4_line`, 3b56185 |
| Drops, minimum IPv6 at 4x100GbE | 0 | 0, line rate 100.0% | testbench `ipv6_line`, 3b56185 |
| Testbench runs | 12 pass | 12 pass | sign-off bench check, 3b56185 |
| Mutants caught, all modules | 85% of 30 | 83.3% (25 of 30), open | sign-off mutants check, 3b56185 |
| Mutants caught, control logic | 70% of 20 | passes | sign-off mutants check, 3b56185 |
| Cells | about 50,000 planned | 134,974 after synthesis | s6, 3b56185 |
| Hash slice | 64 to 96 bits | 64 | runs/trial_netlist.rst |
| Placed setup slack at SS, core_clk | within 5% (-47 ps) | -255 ps, open | p10, d7496e3 |
| Placed setup slack at SS, rx_clk | within 5% (-62 ps) | +39 ps | p10, d7496e3 |
| Placed setup slack at SS, hclk | within 5% (-200 ps) | +541 ps | p10, d7496e3 |
| SLVT share | at most 25% | 0% of placed cells | p10, d7496e3 |
| Utilization | 53% at RTL freeze | 59.9% on the trial outline | p10, d7496e3 |
| Floorplan and scan targets | hold | 59 of 59 items pass | p10, d7496e3 |
| Placed netlist equal to the RTL | proved | proved in three chained proofs | p10, d7496e3 |
| Constraints and taps before routing | pass | pass: lock, placement (taps), sdc, constrained and exceptions in all three modes | p10, d7496e3 |

Open items:

- The core clock misses the 5% bound after placement repair, on the release loop (the registered
  leave of a lane selects between its head and next slot for every compare of the next release
  decision). A version that selected late placed worse and was backed out (runs/trial_netlist.rst).
- Five of thirty mutants survive (signoff/pending): better tests are not written yet.
- The size is 2.7 times the planned 50,000 cells; the lane fronts, the writers' record sets and the
  head slots dominate (runs/trial_netlist.rst, counts by unit). The trial outline grew with it.
- Traffic that mixes continuous 1,514-byte frames with minimum frames can drop frames in the cycle
  model (runs/cycle_model.rst); the requirements' zero-drop workloads do not include it.
- The Murphi messages model checks a flush handshake that differs in its step order from the one in
  the RTL (doc/model_checking.rst).
- Clock controllers on a netlist, insertion delay and skew, IR drop, routing, DRC and LVS come with
  the first routed layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `surigao_rss` is the top, `surigao_core` the functional logic |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | top-level testbench, written from the interface chapter |
| `tests/` | unit benches, the clock controller bench, own test inputs (`cases/`) |
| `model/` | Python reference model, cycle model, Murphi models (`make model`, outside CI) |
| `doc/` | specification, interface, integration notes, verification, model checking, design review |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and the flow's copy |
| `flow/` | flow settings and hooks: floorplan, macro and pin placement, grid, scan |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `runs/` | table of runs and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, Python
3.11 with pytest, the tools listed in `tools/README.rst`, and the sign-off command `signoff`, which
judges the design. The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench and mutants checks, the model's tests,
synthesis and the flow through placement, the floorplan and scan check (and its own test on
damaged copies of the placed design), the proofs that the placed netlist equals the RTL, and the
sign-off command's early run on the placed design. `make place` stops after placement, `make
unit-<name>` runs a unit bench and `make model` the Murphi models.
