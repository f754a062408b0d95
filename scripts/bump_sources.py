#!/usr/bin/env python3
"""Feed points under the bumps, as sign-off power sources.

Each rail's bumps stand on a square grid of the given pitch, the ground grid offset by half a
pitch in both directions. Every top-layer strap of the bump's own rail under its pad gets one
feed point on the bump's centre line.
"""
import argparse
import re
import sys


def read_straps(def_path, layer):
    """Return {net: [(x0, y0, x1, y1, width)]} for the straps on layer, in um."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not (units and die and special):
        sys.exit("bump_sources: the DEF has no units, die area or special nets")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    straps = {}
    for net_text in re.split(r"\n\s*- ", special.group(1))[1:]:
        net = net_text.split()[0]
        pattern = (r"(?:ROUTED|NEW) " + re.escape(layer)
                   + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
        for width, x0, y0, x1, y1 in re.findall(pattern, net_text):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            box = [int(value) / scale for value in (x0, y0, x1, y1)]
            straps.setdefault(net, []).append((*box, int(width) / scale))
    return die_box, straps


def feed_points(die_box, straps, pitch, pad, supply, ground):
    x_low, y_low, x_high, y_high = die_box
    points = {supply: [], ground: []}
    bumps = {supply: 0, ground: 0}
    for net, shift in ((supply, 0.0), (ground, pitch / 2)):
        bump_y = y_low + pad / 2 + shift
        while bump_y <= y_high - pad / 2:
            bump_x = x_low + pad / 2 + shift
            while bump_x <= x_high - pad / 2:
                found = 0
                for x0, y0, x1, y1, _ in straps.get(net, []):
                    if x0 == x1 and abs(x0 - bump_x) <= pad / 2 and min(y0, y1) <= bump_y <= max(y0, y1):
                        points[net].append((round(x0, 3), round(bump_y, 3)))
                        found += 1
                    elif y0 == y1 and abs(y0 - bump_y) <= pad / 2 and min(x0, x1) <= bump_x <= max(x0, x1):
                        points[net].append((round(bump_x, 3), round(y0, 3)))
                        found += 1
                if found == 0:
                    sys.exit(f"bump_sources: no {net} strap under the bump at ({bump_x:.1f}, {bump_y:.1f})")
                bumps[net] += 1
                bump_x += pitch
            bump_y += pitch
    return points, bumps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--supply", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die_box, straps = read_straps(args.def_path, args.layer)
    for net in (args.supply, args.ground):
        if not straps.get(net):
            sys.exit(f"bump_sources: no {args.layer} straps on {net}")
    points, bumps = feed_points(die_box, straps, args.pitch, args.pad, args.supply, args.ground)

    with open(args.out, "w") as out:
        out.write("# written by scripts/bump_sources.py from the routed DEF: feed points on the "
                  f"{args.layer} straps under {args.pad:g} um bumps at a {args.pitch:g} um pitch\n")
        out.write("[power.sources]\n")
        for net in (args.supply, args.ground):
            entries = ", ".join(f'["{args.layer}", {x}, {y}]' for x, y in points[net])
            out.write(f"{net} = [{entries}]\n")
    for net in (args.supply, args.ground):
        print(f"{net}: {bumps[net]} bumps, {len(points[net])} feed points")


if __name__ == "__main__":
    main()
