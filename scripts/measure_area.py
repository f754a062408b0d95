#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
VT_NAMES = (("SLVT", r"_ASAP7_75t_SL$"), ("LVT", r"_ASAP7_75t_L$"), ("RVT", r"_ASAP7_75t_R$"))


class MeasureError(Exception):
    pass


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    report = {"masters": []}
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if not words:
                continue
            if words[0] == "design" and len(words) == 3:
                report["design"] = words[1]
            elif words[0] in ("die", "core") and len(words) == 5:
                report[words[0]] = [float(word) for word in words[1:]]
            elif words[0] == "master" and len(words) == 6:
                report["masters"].append((words[1], words[2], int(words[3]), float(words[4]), float(words[5])))
            elif words[0] == "instances" and len(words) == 2:
                report["instances"] = int(words[1])
            elif words[0] == "end" and len(words) == 1:
                report["end"] = True
            else:
                raise ValueError
        except ValueError:
            raise MeasureError(f"{path}:{number}: unreadable line: {line}")
    for key in ("design", "die", "core", "instances", "end"):
        if key not in report:
            raise MeasureError(f"{path}: no '{key}' line; the report is incomplete")
    listed = sum(master[2] for master in report["masters"])
    if listed != report["instances"]:
        raise MeasureError(f"{path}: masters list {listed} instances, the block has {report['instances']}")
    return report


def box_size(box):
    return box[2] - box[0], box[3] - box[1]


def round_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def outline(area, utilization, aspect, margin, row, site):
    core_area = area / utilization
    # (aspect h - 2m)(h - 2m) = core area, solved for the die height h
    a = aspect
    b = -2 * margin * (aspect + 1)
    c = 4 * margin * margin - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = round_up(height - 2 * margin, row)
    core_width = round_up(aspect * height - 2 * margin, site)
    return core_width + 2 * margin, core_height + 2 * margin, core_width, core_height


def measure(report):
    cell_area = tap_area = fill_area = macro_area = 0.0
    cells = taps = fills = macros = 0
    by_vt = {name: 0 for name, _ in VT_NAMES}
    by_vt["other"] = 0
    for name, kind, count, width, height in report["masters"]:
        area = count * width * height
        if kind == "BLOCK":
            macros += count
            macro_area += area
        elif FILL.match(name) or kind == "CORE_SPACER":
            fills += count
            fill_area += area
        elif TAP.match(name) or kind == "CORE_WELLTAP":
            taps += count
            tap_area += area
        elif kind.startswith("CORE"):
            cells += count
            cell_area += area
            for vt, pattern in VT_NAMES:
                if re.search(pattern, name):
                    by_vt[vt] += count
                    break
            else:
                by_vt["other"] += count
        else:
            raise MeasureError(f"master {name} is of type {kind}, neither a standard cell nor a macro")
    if cells == 0:
        raise MeasureError("the layout has no standard cells")
    die_width, die_height = box_size(report["die"])
    core_width, core_height = box_size(report["core"])
    core_area = core_width * core_height
    if core_area <= 0:
        raise MeasureError("the core area is empty")
    used = cell_area + tap_area + macro_area
    return {
        "cells": cells, "taps": taps, "fills": fills, "macros": macros,
        "cell_area": cell_area, "tap_area": tap_area, "fill_area": fill_area, "macro_area": macro_area,
        "used": used, "core_area": core_area, "utilization": 100 * used / core_area,
        "die": (die_width, die_height), "core": (core_width, core_height), "by_vt": by_vt,
        "slvt_share": 100 * by_vt["SLVT"] / cells,
    }


def main():
    parser = argparse.ArgumentParser(description="Judge utilization, cell count and SLVT share of a layout.")
    parser.add_argument("report", help="areas by master, as measure_area.tcl writes them")
    parser.add_argument("--config", required=True, help="the flow's config.mk, for UTILIZATION_MAX")
    parser.add_argument("--planned-cells", type=int, default=50000)
    parser.add_argument("--corrected-cells", type=int, required=True)
    parser.add_argument("--cells-factor", type=float, default=1.5)
    parser.add_argument("--slvt-max", type=float, default=25.0, help="percent of cells")
    parser.add_argument("--target-utilization", type=float, default=53.0, help="percent, for the outline")
    parser.add_argument("--aspect", type=float, default=4.5)
    parser.add_argument("--margin", type=float, default=1.08, help="core margin in um")
    parser.add_argument("--row", type=float, default=0.27, help="row height in um")
    parser.add_argument("--site", type=float, default=0.054, help="site width in um")
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        if "UTILIZATION_MAX" not in settings:
            raise MeasureError(f"{args.config} sets no UTILIZATION_MAX")
        utilization_max = float(settings["UTILIZATION_MAX"])
        report = read_report(args.report)
        figures = measure(report)
    except (MeasureError, OSError, ValueError) as error:
        print(f"measure-area: FAIL: {error}")
        return 1

    die_width, die_height = figures["die"]
    core_width, core_height = figures["core"]
    print(f"design {report['design']}")
    print(f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
    print(f"cell area     {figures['cell_area']:10.1f} um2  ({figures['cells']} cells)")
    print(f"tap area      {figures['tap_area']:10.1f} um2  ({figures['taps']} taps)")
    print(f"macro area    {figures['macro_area']:10.1f} um2  ({figures['macros']} macros)")
    print(f"fill area     {figures['fill_area']:10.1f} um2  ({figures['fills']} fill and decap, left out)")
    print(f"core area     {figures['core_area']:10.1f} um2")
    print(f"utilization   {figures['utilization']:10.2f} %  (at most {utilization_max:g})")

    cells = figures["cells"]
    cells_max = args.cells_factor * args.corrected_cells
    print(f"cells         {cells:10d}  {cells / args.planned_cells:.2f} of the planned {args.planned_cells},"
          f" {cells / args.corrected_cells:.2f} of the corrected {args.corrected_cells} (at most {cells_max:.0f})")
    vt_line = ", ".join(f"{name} {count}" for name, count in figures["by_vt"].items())
    print(f"flavours      {vt_line}")
    print(f"SLVT share    {figures['slvt_share']:10.2f} %  (at most {args.slvt_max:g})")

    width, height, new_core_width, new_core_height = outline(
        figures["used"], args.target_utilization / 100, args.aspect, args.margin, args.row, args.site)
    print(f"outline at {args.target_utilization:g}%: die {width:.3f} x {height:.3f} um ({width * height:.1f} um2),"
          f" core {new_core_width:.3f} x {new_core_height:.3f} um ({round(new_core_height / args.row)} rows)")

    failures = []
    if figures["utilization"] > utilization_max:
        failures.append(f"utilization {figures['utilization']:.2f}% over {utilization_max:g}%")
    if cells > cells_max:
        failures.append(f"{cells} cells over {cells_max:.0f}")
    if figures["slvt_share"] > args.slvt_max:
        failures.append(f"SLVT share {figures['slvt_share']:.2f}% over {args.slvt_max:g}%")
    for failure in failures:
        print(f"measure-area: FAIL: {failure}")
    if not failures:
        print("measure-area: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
