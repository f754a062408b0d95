#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)
CELL_NAME = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
FLOP = re.compile(r"^(DFF|SDF)")
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def read_kit(kit):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = (kit / name).read_text()
        for match in BLOCK.finditer(text):
            kind, block_name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(block_name, match.group(0))
            else:
                modules[block_name] = match.group(0)
    return modules, primitives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--clock-to-q", default="0.01",
                        help="flop output delay in ns")
    args = parser.parse_args()

    modules, primitives = read_kit(args.kit)
    wanted = set()
    for netlist in args.netlist:
        wanted.update(CELL_NAME.findall(netlist.read_text()))

    missing = []
    out = ["`timescale 1ns/10ps", ""]
    out.extend(primitives.values())
    for base, flavour in sorted(wanted):
        name = f"{base}_ASAP7_75t_{flavour}"
        # the kit has RVT models only, and the LVT and SLVT cells behave the same
        source = modules.get(f"{base}_ASAP7_75t_R")
        if source is None:
            missing.append(name)
            continue
        text = source.replace(f"{base}_ASAP7_75t_R", name)

        # flop outputs are held back by a fixed clock-to-Q delay, so that a flop behind more
        # zero-delay clock tree cells than its neighbour still samples the old value
        if FLOP.match(base):
            text, count = FLOP_OUTPUT.subn(rf"\1buf #({args.clock_to_q}) (\2, \3);", text)
            if count != 1:
                sys.exit(f"{name}: no single output buffer to delay")
        out.extend(["`celldefine", text, "`endcelldefine", ""])

    if missing:
        sys.exit("no kit model for " + " ".join(sorted(missing)))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out) + "\n")
    print(f"{args.out}: {len(wanted)} cells")


if __name__ == "__main__":
    main()
