#!/usr/bin/env python3
"""Run-time copy of a macro's LEF view whose supply straps end at the view's own obstruction.

The kit's register file view puts its M4 signal pins at the macro edge (x 0 to 0.024 um) and
starts its M4 supply straps at x = 0.048 um, 24 nm further in, while its M4 obstruction begins
at x = 0.100 um. A strap 0.096 um wide needs 0.072 um to other M4 metal, so every pin beside a
strap end breaks the spacing inside the view itself, and the router reports each of them
against the wire that it lands on the pin. The copy starts each supply rectangle at the edge of
the obstruction on its layer, 0.076 um from the pins; nothing else changes. The macro's GDS is
empty, so the copy describes the same (absent) drawing.
"""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path, help="the kit's view")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.lef.read_text()
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not obstruction:
        sys.exit(f"ERROR {args.lef}: no OBS section")
    edges = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer:
            edges[layer] = min(edges.get(layer, float("inf")), float(match.group(1)))

    out = []
    moved = 0
    in_supply = False
    layer = None
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            in_supply = False
        if re.match(r"\s*USE\s+(POWER|GROUND)\s*;", line):
            in_supply = True
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"(\s*RECT\s+)(\S+)(\s+\S+\s+\S+\s+\S+\s*;.*)", line, re.S)
        if in_supply and match and layer in edges and float(match.group(2)) < edges[layer]:
            line = f"{match.group(1)}{edges[layer]:.3f}{match.group(3)}"
            moved += 1
        if re.match(r"\s*END\s+(VDD|VSS)\b", line):
            in_supply = False
        out.append(line)

    if moved == 0:
        sys.exit(f"ERROR {args.lef}: no supply rectangle starts inside the obstruction's edge")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(out))
    print(f"{args.out}: {moved} supply rectangles start at the obstruction's edge {sorted(edges.items())}")


if __name__ == "__main__":
    main()
