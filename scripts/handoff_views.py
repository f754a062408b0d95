#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]


class ViewError(Exception):
    pass


def stamped(text, line):
    lines = text.splitlines(keepends=True)
    if lines and (lines[0].startswith("#") or lines[0].startswith("/*")):
        lines = lines[1:]
    return line + "\n" + "".join(lines)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect_numbers(line):
    return [float(value) for value in line.split()[1:5]]


def read_lef_macro(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
    if not size:
        raise ViewError("the abstract has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, flags=re.M | re.S):
        use = re.search(r"USE (\w+)", match.group(2))
        shapes, layer = [], None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, rect_numbers(line)))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, flags=re.M | re.S)
    if not obstruction:
        raise ViewError("the abstract has no OBS")
    blocked, layer = {}, None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            blocked.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            blocked[layer].append(rect_numbers(line))
    return (float(size.group(1)), float(size.group(2))), pins, blocked, obstruction


def gaps(width, height, shapes):
    # the outline less the shapes: the free intervals of each vertical slab, each stretched over
    # the run of slabs where it is free, and those inside another left out
    edges = sorted({0.0, width, *(x for x0, y0, x1, y1 in shapes for x in (x0, x1))})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covering = sorted((y0, y1) for x0, y0, x1, y1 in shapes if x0 <= left and x1 >= right)
        free, bottom = [], 0.0
        for y0, y1 in covering:
            if y0 > bottom:
                free.append((bottom, y0))
            bottom = max(bottom, y1)
        if bottom < height:
            free.append((bottom, height))
        slabs.append((left, right, free))
    rects = []
    for low, high in sorted({interval for left, right, free in slabs for interval in free}):
        run = None
        for left, right, free in slabs:
            if any(a <= low and high <= b for a, b in free):
                run = [run[0], right] if run else [left, right]
            elif run:
                rects.append((run[0], low, run[1], high))
                run = None
        if run:
            rects.append((run[0], low, run[1], high))
    inside = lambda a, b: a != b and b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]
    return sorted(rect for rect in set(rects) if not any(inside(rect, other) for other in rects))


def lef_view(raw, stamp):
    (width, height), pins, blocked, obstruction = read_lef_macro(raw)
    supply = {name: shapes for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    if not supply:
        raise ViewError("the abstract has no supply pins")
    for name, shapes in supply.items():
        layers = {layer for layer, rect in shapes}
        if layers != {"M9"}:
            raise ViewError(f"supply pin {name} has shapes on {', '.join(sorted(map(str, layers)))}, not on M9 alone")
    whole = [0.0, 0.0, width, height]
    for layer in ROUTING_LAYERS[:-1]:
        rects = blocked.get(layer, [])
        if not rects or any(any(abs(a - b) > 0.001 for a, b in zip(rect, whole)) for rect in rects):
            raise ViewError(f"{layer} is not blocked over the whole block")

    # M9 is blocked around the supply straps only, so that the chip reaches them
    straps = [rect for shapes in supply.values() for layer, rect in shapes]
    body = obstruction.group(1)
    body = re.sub(r"^    LAYER M9 ;\n(?:     RECT .*\n)*", "", body, flags=re.M)
    body += "    LAYER M9 ;\n" + "".join(f"     RECT  {' '.join(map(number, rect))} ;\n" for rect in gaps(width, height, straps))
    text = raw[:obstruction.start(1)] + body + raw[obstruction.end(1):]
    signals = [name for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")]
    signal_layers = sorted({layer for name in signals for layer, rect in pins[name][1]})
    summary = (f"LEF: {len(pins)} pins ({len(signals)} signal pins on {', '.join(signal_layers)}, "
               f"{', '.join(f'{name} {len(shapes)} straps' for name, shapes in sorted(supply.items()))} on M9), "
               f"blocked M1 to M8 whole and M9 around the straps")
    return stamped(text, stamp), summary


def liberty_view(raw, stamp):
    library = re.search(r"^library \((\S+)\)", raw, flags=re.M)
    cells = re.findall(r"^  cell \(\"?([^\")]+)\"?\)", raw, flags=re.M)
    if not library or len(cells) != 1:
        raise ViewError("the model is not one library with one cell")
    pins = re.findall(r"^    pin\(\"([^\"]+)\"\)", raw, flags=re.M)
    kinds = {}
    for kind in re.findall(r"timing_type : (\w+)", raw):
        kinds[kind] = kinds.get(kind, 0) + 1
    if not pins or not kinds.get("setup_rising"):
        raise ViewError("the model has no pins or no setup checks")
    summary = (f"Liberty {library.group(1)}: {len(pins)} pins, " +
               ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    return stamped(raw, stamp), summary


def sdc_view(raw, stamp):
    if re.search(r"^\s*source\b", raw, flags=re.M):
        raise ViewError("the constraints still source other files")
    # a driving cell named with its library would hold the SS library at every corner
    text, count = re.subn(r"(set_driving_cell) -library \S+", r"\1", raw)
    clocks = re.findall(r"^create(?:_generated)?_clock .*?-name (\S+)", text, flags=re.M)
    delays = len(re.findall(r"^set_(?:input|output)_delay", text, flags=re.M))
    summary = f"SDC: clocks {', '.join(clocks)}, {delays} port delays, {count} driving cells without their library"
    return stamped(text, stamp), summary


def gds_check(path, top, allow_empty):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise ViewError(f"top cells {tops}, not {top} alone")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unmerged = [name for name in empty if not re.fullmatch(allow_empty, name)]
    if unmerged:
        raise ViewError(f"{len(unmerged)} cells are empty, such as {unmerged[0]}: the GDS is not merged with the cells' layouts")
    box = layout.top_cells()[0].dbbox()
    return f"GDS: {layout.cells()} cells under {top}, {box.width():g} by {box.height():g} um, empty (the kit's abstract macros): {', '.join(empty) or 'none'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "liberty", "sdc", "gds"])
    parser.add_argument("path", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--stamp", default="")
    parser.add_argument("--top", default="surigao_rss")
    parser.add_argument("--allow-empty", default="fake.*")
    arguments = parser.parse_args()
    try:
        if arguments.kind == "gds":
            print(gds_check(arguments.path, arguments.top, arguments.allow_empty))
            return 0
        convert = {"lef": lef_view, "liberty": liberty_view, "sdc": sdc_view}[arguments.kind]
        text, summary = convert(arguments.path.read_text(), arguments.stamp)
    except (OSError, ViewError) as error:
        print(f"{arguments.kind} view of {arguments.path}: {error}", file=sys.stderr)
        return 1
    arguments.out.write_text(text)
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
