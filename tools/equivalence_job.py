#!/usr/bin/env python3
import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--wall", type=int, default=1500)
arguments = parser.parse_args()

out = Path(arguments.out)
inputs = out / "in"
inputs.mkdir(parents=True, exist_ok=True)

# the checker takes no links and no inputs in its own folder: real copies one folder below
netlist = Path(arguments.netlist).read_text()

# scan outputs are taken off both sides; the chains are compared with scan_en held at 0
netlist = re.sub(r"\s*output\s*\[\d+:0\]\s*scan_out\s*;", "", netlist)
netlist = re.sub(r"\bscan_out\s*,\s*", "", netlist, count=1)
netlist = re.sub(r",\s*scan_out\s*\)", ")", netlist, count=1)
netlist = re.sub(r"\n\s*assign\s+scan_out\[\d+\]\s*=[^;]*;", "", netlist)
(inputs / "netlist.v").write_text(netlist)

hints = []
for part in ("core", "top"):
    source = Path(arguments.stages) / f"stages_{part}"
    if source.is_dir():
        shutil.copytree(source, inputs / f"stages_{part}", dirs_exist_ok=True)
        hints.append(f"'in/stages_{part}'")

libraries = []
for library in arguments.libs:
    target = inputs / Path(library).name
    shutil.copy(library, target)
    libraries.append(f"'in/{target.name}'")

# the reference has x and undriven nets (its findings), which may take any value
job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'surigao_rss'
verilog_design2_top: 'surigao_rss'
liberty_files: [{", ".join(libraries)}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'rx_clk', 'hclk', 'scan_clk']
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
hints: [{", ".join(hints)}]
budget_wall_s: {arguments.wall}
report_json: 'report.json'
"""
(out / "job.yaml").write_text(job)
