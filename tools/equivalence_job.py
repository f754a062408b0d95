#!/usr/bin/env python3
import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--golden", required=True)
parser.add_argument("--boxes", action="store_true", help="the golden is a reference with a boxes file")
parser.add_argument("--candidate", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--hints")
parser.add_argument("--scan-held", action="store_true", help="hold scan_en and test_mode at 0, take scan_out off")
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--wall", type=int, default=1500)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

out = Path(arguments.out)
inputs = out / "in"
inputs.mkdir(parents=True, exist_ok=True)


# the scan outputs are taken off both sides, where the chains drive them only in the layout
def without_scan_out(text):
    text = re.sub(r"\s*output\s*\[\d+:0\]\s*scan_out\s*;", "\n  wire [7:0] scan_out_unused;", text, count=1)
    text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
    text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
    text = re.sub(r"\n\s*assign\s+scan_out(\[\d+\])?\s*=[^;]*;", "", text)
    return re.sub(r"\bscan_out\[", "scan_out_unused[", text)


# the checker takes no links and no inputs in its own folder: real copies one folder below
golden = Path(arguments.golden).read_text()
candidate = "".join(Path(path).read_text() for path in arguments.candidate)
if arguments.scan_held and not arguments.boxes:
    golden = without_scan_out(golden)
if arguments.scan_held:
    candidate = without_scan_out(candidate)
(inputs / "golden.v").write_text(golden)
(inputs / "candidate.v").write_text(candidate)
if arguments.boxes:
    shutil.copy(arguments.golden + ".boxes", inputs / "golden.v.boxes")
    golden_paths = "['in/golden.v', 'in/golden.v.boxes']"
    candidate_paths = "['in/candidate.v', 'in/golden.v.boxes']"
else:
    golden_paths = "['in/golden.v']"
    candidate_paths = "['in/candidate.v']"

libraries = []
for library in arguments.libs:
    shutil.copy(library, inputs / Path(library).name)
    libraries.append(f"'in/{Path(library).name}'")

lines = [
    "input_paths:",
    f"  - {golden_paths}",
    f"  - {candidate_paths}",
    f"verilog_design1_top: '{arguments.top}'",
    f"verilog_design2_top: '{arguments.top}'",
    f"liberty_files: [{', '.join(libraries)}]",
    "mode: replace",
    "coarse_cells: true",
    f"clock: [{', '.join(repr(clock) for clock in arguments.clocks)}]",
    "control_rule: off",
    f"budget_wall_s: {arguments.wall}",
    f"threads: {arguments.threads}",
]

# a reference of the RTL has x and undriven nets (its findings), which may take any value
if arguments.boxes:
    lines.append("golden_x: dont_care")
if arguments.scan_held:
    lines.append("constants: {scan_en: 0, test_mode: 0}")
if arguments.hints:
    shutil.copytree(arguments.hints, inputs / "hints", dirs_exist_ok=True)
    lines.append("hints: ['in/hints']")
(out / "job.yaml").write_text("\n".join(lines) + "\n")
