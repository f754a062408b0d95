#!/usr/bin/env python3
import argparse
import csv
import io
import re
import sys
import textwrap
from pathlib import Path

EDGES = ["north", "south", "west", "east"]
GENERATOR = "make handoff (scripts/pin_order.py)"


def read_pins(path):
    dbu, die, pins = None, None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                dbu = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif words[:1] == ["PINS"]:
                text = []
                for inner in handle:
                    if inner.startswith("END PINS"):
                        break
                    text.append(inner)
                pins = parse_pins("".join(text))
                break
    if dbu is None or die is None or not pins:
        raise ValueError(f"{path}: no units, outline or pins")
    return dbu, die, pins


def parse_pins(text):
    pins = []
    for statement in re.split(r"^\s*- ", text, flags=re.M)[1:]:
        name = statement.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        rects = [(layer, [int(value) for value in re.findall(r"-?\d+", box)])
                 for layer, box in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", statement)]
        if not place or not rects:
            raise ValueError(f"pin {name} is not placed")
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "inout",
            "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(1)),
            "y": int(place.group(2)),
            "orient": place.group(3),
            "rects": rects,
        })
    return pins


def edge_of(pin, die, dbu):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < dbu else None


def runs(rows):
    # consecutive bits of one bus, rising by one, with the same direction and layer
    grouped = []
    for row in rows:
        bus = re.fullmatch(r"(.+)\[(\d+)\]", row["name"])
        key = (bus.group(1), row["direction"], row["layer"]) if bus else None
        bit = int(bus.group(2)) if bus else None
        last = grouped[-1] if grouped else None
        if key and last and last["key"] == key and bit == last["bits"][-1] + 1:
            last["bits"].append(bit)
            last["rows"].append(row)
        else:
            grouped.append({"key": key, "bits": [bit], "rows": [row]})
    return grouped


def thousands(count):
    return f"{count:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--csv", required=True, type=Path)
    parser.add_argument("--rst", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        dbu, die, pins = read_pins(arguments.def_path)
    except (OSError, ValueError) as error:
        print(f"pin order: {error}", file=sys.stderr)
        return 1
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu

    # signal pins by edge, west to east on the north and south edges, south to north on the others
    by_edge = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        edge = edge_of(pin, die, dbu)
        if edge is None or len(pin["rects"]) != 1:
            print(f"pin order: pin {pin['name']} is not a single shape on an edge", file=sys.stderr)
            return 1
        along = pin["x"] if edge in ("north", "south") else pin["y"]
        by_edge[edge].append({"name": pin["name"], "direction": pin["direction"], "layer": pin["rects"][0][0],
                              "position": along / dbu})
    for edge in EDGES:
        by_edge[edge].sort(key=lambda row: row["position"])

    # one row a pin
    table = io.StringIO()
    table.write(f"# pins of surigao_rss along each edge, from the final DEF, written by {GENERATOR}\n")
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["side", "order", "name", "direction", "layer", "coordinate_um"])
    for edge in EDGES:
        for order, row in enumerate(by_edge[edge], 1):
            writer.writerow([edge, order, row["name"], row["direction"], row["layer"], f"{row['position']:.3f}"])
    arguments.csv.write_text(table.getvalue())

    # the supply straps
    straps = {}
    for pin in supplies:
        if pin["orient"] != "N":
            print(f"pin order: supply pin {pin['name']} is turned ({pin['orient']})", file=sys.stderr)
            return 1
        spans = sorted(((pin["x"] + rect[0]) / dbu, (pin["x"] + rect[2]) / dbu) for layer, rect in pin["rects"])
        straps[pin["name"]] = ({layer for layer, rect in pin["rects"]}, spans)
    signal_count = sum(len(rows) for rows in by_edge.values())
    used = [edge for edge in EDGES if by_edge[edge]]
    layers = {edge: sorted({row["layer"] for row in by_edge[edge]}) for edge in used}

    lines = ["Pin order", "=========", ""]
    edge_words = ", ".join(used[:-1]) + f" and {used[-1]}" if len(used) > 1 else used[0]
    paragraph = (f"The ``surigao_rss`` block is {width:g} by {height:g} um and has {thousands(signal_count)} signal pins on "
                 f"its {edge_words} edges. A position is the centre of a pin along its edge, in um from the block's "
                 "lower left corner. Consecutive bits of a bus share a row.")
    lines += textwrap.wrap(paragraph, 100) + [""]
    strap_sentences = []
    for name, (strap_layers, spans) in sorted(straps.items()):
        widths = sorted({round(right - left, 3) for left, right in spans})
        pitch = min(round(b[0] - a[0], 3) for a, b in zip(spans, spans[1:])) if len(spans) > 1 else 0
        strap_sentences.append(
            f"``{name}`` is {len(spans)} straps on {', '.join(sorted(strap_layers))}, "
            f"{' or '.join(f'{value:g}' for value in widths)} um wide and {pitch:g} um apart, which run south to north "
            f"across the block with their centres from x = {(spans[0][0] + spans[0][1]) / 2:g} um to "
            f"{(spans[-1][0] + spans[-1][1]) / 2:g} um.")
    if strap_sentences:
        lines += textwrap.wrap(" ".join(strap_sentences), 100) + [""]
    lines += textwrap.wrap("This page and ``views/surigao_rss.pins.csv``, which gives each pin a row of its own, are written "
                           f"from the routed layout by ``make handoff`` (``scripts/pin_order.py``).", 100) + [""]

    for edge in used:
        title = f"{edge.capitalize()} edge"
        direction = "west to east" if edge in ("north", "south") else "south to north"
        lines += [title, "-" * len(title), ""]
        lines += textwrap.wrap(f"The {edge} edge has {thousands(len(by_edge[edge]))} pins on {' and '.join(layers[edge])}, "
                               f"listed {direction}.", 100) + [""]
        lines += [".. list-table::", "   :header-rows: 1", "   :widths: 12 40 12 10 26", "",
                  "   * - Order", "     - Pins", "     - Direction", "     - Layer", "     - Position (um)"]
        order = 1
        for group in runs(by_edge[edge]):
            rows = group["rows"]
            first, last = rows[0], rows[-1]
            if len(rows) > 1:
                bus = group["key"][0]
                names = f"``{bus}[{group['bits'][0]}]`` to ``{bus}[{group['bits'][-1]}]``"
                places = f"{first['position']:.3f} to {last['position']:.3f}"
                orders = f"{order} to {order + len(rows) - 1}"
            else:
                names, places, orders = f"``{first['name']}``", f"{first['position']:.3f}", f"{order}"
            lines += [f"   * - {orders}", f"     - {names}", f"     - {first['direction']}", f"     - {first['layer']}",
                      f"     - {places}"]
            order += len(rows)
        lines.append("")
    arguments.rst.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"pin order: {signal_count} signal pins, " + ", ".join(f"{edge} {len(by_edge[edge])}" for edge in used) +
          f", supply {', '.join(f'{name} {len(spans)} straps' for name, (_, spans) in sorted(straps.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
