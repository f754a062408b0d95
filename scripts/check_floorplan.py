#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MACRO_SIZES = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeram7_128x64": (16.72, 21.6),
}
MIRRORED = {"FN", "MY"}
UNMIRRORED = {"N", "R0"}


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append(line)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                body = []
                for inner in lines:
                    if inner.startswith("END " + section):
                        break
                    body.append(inner)
                parse_section(design, section, body)
                section = None
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, float(x), float(y), orient, status)
        elif section == "PINS":
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            design["pins"][name] = (
                layer.group(1) if layer else None,
                (float(place.group(1)), float(place.group(2))) if place else None,
                use.group(1) if use else "SIGNAL",
            )
        elif section == "NETS":
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", statement)
            design["nets"][name] = connections


def read_pin_plan(path, anchors):
    groups = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4 or words[0] not in ("north", "south", "west", "east"):
            raise ValueError(f"{path} line {number}: no edge, span and pins")
        positions = []
        for term in words[1:3]:
            match = re.fullmatch(r"([a-z]+[0-9]*(?:\.[a-z]+)?)([+-][0-9.]+)?", term)
            if not match or match.group(1) not in anchors:
                raise ValueError(f"{path} line {number}: no anchor in {term}")
            positions.append(anchors[match.group(1)] + float(match.group(2) or 0))
        names = []
        for word in words[3:]:
            bus = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", word)
            if bus:
                names += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
            else:
                names.append(word)
        groups.append((words[0], positions[0], positions[1], names))
    return groups


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def expect(self, condition, item, detail):
        status = "PASS" if condition else "FAIL"
        self.lines.append(f"{status}  {item}: {detail}")
        if not condition:
            self.failures.append(item)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--pins", required=True)
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    design = read_def(arguments.def_path)
    sizes = read_lef_sizes(arguments.lef)
    dbu = design["dbu"]
    check = Check()

    die = [value / dbu for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core = [float(value) for value in config["CORE_AREA"].split()] if "$" not in config["CORE_AREA"] else None
    margin_x = float(config["CORE_MARGIN_X"])
    margin_y = float(config["CORE_MARGIN_Y"])
    core = [margin_x, margin_y, die_width - margin_x, die_height - margin_y]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # outline
    check.expect(abs(die_width - float(config["DIE_WIDTH"])) < 0.01 and abs(die_height - float(config["DIE_HEIGHT"])) < 0.01,
                 "outline", f"die {die_width:.2f} x {die_height:.2f} um")
    aspect = die_width / die_height
    check.expect(4.0 <= aspect <= 5.0, "aspect", f"{aspect:.2f} to 1")

    # utilization: cells, taps and macros over the core
    components = design["components"]
    missing = {master for master, *_ in components.values() if master not in sizes and master not in MACRO_SIZES}
    check.expect(not missing, "cell sizes", f"{len(missing)} masters without a size" + (f", such as {sorted(missing)[0]}" if missing else ""))
    area = 0.0
    for master, *_ in components.values():
        width, height = sizes.get(master, MACRO_SIZES.get(master, (0.0, 0.0)))
        if master.startswith(("FILLER", "DECAP")):
            continue
        area += width * height
    utilization = 100.0 * area / core_area
    low, high = float(config["UTILIZATION_MIN"]), float(config["UTILIZATION_MAX"])
    check.expect(low <= utilization <= high, "utilization", f"{utilization:.1f}% (bounds {low:g} to {high:g}%)")

    # flavours: SLVT at most a quarter of the cells, taps and fill aside
    cells = [master for master, *_ in components.values()
             if master not in MACRO_SIZES and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    check.expect(share <= 25.0, "SLVT share", f"{slvt} of {len(cells)} cells, {share:.1f}% (limit 25%)")

    # macros: banks in facing pairs on the south edge, regfiles beside the cluster, table at its west end
    macros = {name: value for name, value in components.items() if value[0] in MACRO_SIZES}
    check.expect(len(macros) == 21, "macro count", f"{len(macros)}")
    banks = {}
    for name, (master, x, y, orient, status) in macros.items():
        if master == "fakeram_256x128":
            banks[int(re.findall(r"\d+", name)[-1])] = (x / dbu, y / dbu, orient, status)
    channel = float(config["BANK_CHANNEL"])
    bank_width = MACRO_SIZES["fakeram_256x128"][0]
    for bank in range(4):
        if bank not in banks or bank + 4 not in banks:
            check.expect(False, f"bank pair {bank}", "missing")
            continue
        west, east = banks[bank], banks[bank + 4]
        check.expect(west[2] in MIRRORED and east[2] in UNMIRRORED, f"bank pair {bank} orientation", f"{west[2]} and {east[2]}")
        gap = east[0] - (west[0] + bank_width)
        check.expect(abs(gap - channel) < 0.2, f"bank pair {bank} channel", f"{gap:.2f} um (setting {channel:g})")
        check.expect(abs(west[1] - core[1]) < 0.5 and abs(east[1] - core[1]) < 0.5, f"bank pair {bank} edge", f"y {west[1]:.2f} and {east[1]:.2f}")
        check.expect(west[3] in ("FIXED", "FIRM", "LOCKED", "PLACED"), f"bank pair {bank} fixed", west[3])
    cluster_x0 = min(value[0] for value in banks.values())
    cluster_x1 = max(value[0] for value in banks.values()) + bank_width
    for name, (master, x, y, orient, status) in macros.items():
        x /= dbu
        if master == "fakeregfile_128x64":
            lane = int(re.findall(r"\d+", name)[0])
            west_lane = lane < 2
            side_ok = x < cluster_x0 if west_lane else x > cluster_x1
            facing_ok = orient in (MIRRORED if west_lane else UNMIRRORED)
            check.expect(side_ok and facing_ok, f"regfile {name}", f"x {x:.1f}, {orient}")
        elif master == "fakeram7_128x64":
            check.expect(x < cluster_x0 and orient in MIRRORED, "indirection table", f"x {x:.1f}, {orient}")

    # keep-outs: no standard cell closer to a macro than the row halo
    halo_x = float(config["MACRO_ROWS_HALO_X"]) - 0.01
    boxes = []
    for name, (master, x, y, orient, status) in macros.items():
        width, height = MACRO_SIZES[master]
        boxes.append((x / dbu - halo_x, y / dbu, x / dbu + width + halo_x, y / dbu + height))
    intruders = 0
    for name, (master, x, y, orient, status) in components.items():
        if master in MACRO_SIZES or master not in sizes:
            continue
        width, height = sizes[master]
        cx0, cy0 = x / dbu, y / dbu
        cx1, cy1 = cx0 + width, cy0 + height
        for bx0, by0, bx1, by1 in boxes:
            if cx0 < bx1 and cx1 > bx0 and cy0 < by1 - 0.01 and cy1 > by0 + 0.01:
                intruders += 1
                break
    check.expect(intruders == 0, "keep-outs", f"{intruders} cells inside a macro's halo")

    # pins: sides, spans and order as the pin plan gives them
    pins = design["pins"]
    top, bottom, left = die[3], die[1], die[0]
    def side(name):
        layer, place, use = pins[name]
        if place is None:
            return None
        x, y = place[0] / dbu, place[1] / dbu
        if abs(y - top) < 1.0:
            return "north"
        if abs(y - bottom) < 1.0:
            return "south"
        if abs(x - left) < 1.0:
            return "west"
        return "east"
    def along(name, edge):
        place = pins[name][1]
        return place[1] / dbu if edge in ("west", "east") else place[0] / dbu
    def names(pattern):
        return [name for name in pins if re.fullmatch(pattern, name)]

    # the spans' anchors as the pin placement works them out, from the settings and not from the
    # placed banks, which the macro placer may shift by a few nm
    pair_gap = float(config["BANK_PAIR_GAP"])
    pair_width = 2 * bank_width + channel
    planned_x0 = (core[0] + core[2] - (4 * pair_width + 3 * pair_gap)) / 2
    planned_x1 = planned_x0 + 4 * pair_width + 3 * pair_gap
    lane_span = (planned_x0 - core[0]) / 2
    anchors = {"middle": (planned_x0 + planned_x1) / 2, "core.south": core[1], "core.north": core[3]}
    for lane in range(4):
        west = core[0] + lane * lane_span if lane < 2 else planned_x1 + (lane - 2) * lane_span
        anchors[f"lane{lane}.west"], anchors[f"lane{lane}.east"] = west, west + lane_span
    for slot in range(4):
        anchors[f"channel{slot}"] = planned_x0 + slot * (pair_width + pair_gap) + bank_width + channel / 2
    try:
        plan = read_pin_plan(arguments.pins, anchors)
    except (OSError, ValueError) as error:
        plan = []
        check.expect(False, "pin plan", str(error))
    planned = [name for group in plan for name in group[3]]
    signals = sorted(name for name in pins if pins[name][2] not in ("POWER", "GROUND"))
    unplanned = [name for name in signals if name not in planned]
    missing = [name for name in planned if name not in pins]
    twice = sorted({name for name in planned if planned.count(name) > 1})
    problems = [f"{len(unplanned)} pins not in the plan", f"{len(missing)} planned pins not in the layout", f"{len(twice)} planned twice"]
    example = (unplanned + missing + twice)[:1]
    check.expect(bool(plan) and not (unplanned or missing or twice), "pin plan",
                 f"{len(planned)} pins in {len(plan)} groups, " + ", ".join(problems) + (f", such as {example[0]}" if example else ""))
    for edge in ("north", "south", "west", "east"):
        members = [name for group in plan if group[0] == edge for name in group[3] if name in pins]
        if not members:
            continue
        wrong = [name for name in members if side(name) != edge]
        check.expect(not wrong, f"pins {edge}", f"{len(members)} pins, {len(wrong)} elsewhere" + (f", such as {wrong[0]}" if wrong else ""))
        groups = [group for group in plan if group[0] == edge]
        outside, unordered = [], []
        for _, low, high, group in groups:
            placed = [name for name in group if name in pins and side(name) == edge]
            positions = [along(name, edge) for name in placed]
            outside += [name for name, position in zip(placed, positions) if not low - 0.001 <= position <= high + 0.001]
            unordered += [second for first, second, a, b in zip(placed, placed[1:], positions, positions[1:]) if b <= a]
        check.expect(not outside, f"pin spans {edge}", f"{len(groups)} groups, {len(outside)} pins outside their span" + (f", such as {outside[0]}" if outside else ""))
        check.expect(not unordered, f"pin order {edge}", f"{len(unordered)} pins out of the plan's order" + (f", such as {unordered[0]}" if unordered else ""))
    lane_x = []
    for lane in range(4):
        xs = [pins[name][1][0] / dbu for name in names(rf"mac{lane}_.*") if pins[name][1]]
        lane_x.append((min(xs), max(xs)) if xs else (0, 0))
    ordered = all(lane_x[lane][1] < lane_x[lane + 1][0] for lane in range(3))
    check.expect(ordered, "lane pin order", ", ".join(f"lane {lane} {low:.0f}-{high:.0f}" for lane, (low, high) in enumerate(lane_x)))
    middle = (cluster_x0 + cluster_x1) / 2
    for clock in ("core_clk", "rx_clk"):
        x = pins[clock][1][0] / dbu
        check.expect(abs(x - middle) < 0.05 * die_width, f"{clock} pin", f"x {x:.1f}, cluster middle {middle:.1f}")
    for slot in range(4):
        centre = banks[slot][0] + bank_width + channel / 2 if slot in banks else 0
        xs = [pins[f"m_axis_tdata[{bit}]"][1][0] / dbu for bit in range(128 * slot, 128 * slot + 128)]
        inside = all(abs(x - centre) <= 25.0 for x in xs)
        check.expect(inside, f"stream slot {slot} pins", f"{min(xs):.1f}-{max(xs):.1f} um, channel centre {centre:.1f}")

    # supply pins on M9, signal pins below M8
    supply_layers = {pins[name][0] for name in pins if pins[name][2] in ("POWER", "GROUND")}
    check.expect(supply_layers == {"M9"}, "supply pin layer", ", ".join(sorted(str(layer) for layer in supply_layers)))
    signal_layers = {pins[name][0] for name in pins if pins[name][2] not in ("POWER", "GROUND")}
    allowed = {f"M{index}" for index in range(1, 8)}
    check.expect(signal_layers <= allowed, "signal pin layers", ", ".join(sorted(str(layer) for layer in signal_layers)))
    check.expect(config.get("MAX_ROUTING_LAYER") == "M7", "routing layers", f"top signal layer {config.get('MAX_ROUTING_LAYER')}")

    # scan chains: scan_in[k] through SI and QN to scan_out[k], one clock domain each
    nets = design["nets"]
    pin_net = {}
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if pin in ("QN", "Q", "GCLK", "Y") and instance != "PIN":
                drivers[net] = (instance, pin)
    si_on_net = defaultdict(list)
    for (instance, pin), net in pin_net.items():
        if pin == "SI":
            si_on_net[net].append(instance)

    # the next link of a chain may sit behind buffers that repair put on a QN net
    def next_links(net):
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            found.extend(("SI", flop) for flop in si_on_net.get(current, []))
            for instance, pin in nets.get(current, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "A" and (components.get(instance, ("",))[0].startswith(("BUF", "HB", "INV", "CKINV", "CKBUF"))
                                     or instance.startswith("scan_out_gate_")):
                    output = pin_net.get((instance, "Y"))
                    if output:
                        frontier.append(output)
        return found

    def clock_root(instance):
        seen = 0
        net = pin_net.get((instance, "CLK"))
        while net in drivers and seen < 64:
            source, pin = drivers[net]
            master = components.get(source, ("",))[0]
            if master.startswith("ICG") and "clock_" not in source:
                net = pin_net.get((source, "CLK"))
            elif master.startswith(("BUF", "HB")):
                net = pin_net.get((source, "A"))
            else:
                return source
            seen += 1
        return net

    scan_flops = {name for name, value in components.items() if value[0].startswith("SDFH")}
    chained = set()
    chain_count = int(config.get("SCAN_CHAINS", "8"))
    for chain in range(chain_count):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        ends_at_port = False
        while net is not None and len(members) <= len(scan_flops):
            links = next_links(net)
            flops = [name for kind, name in links if kind == "SI"]
            if len(links) != 1:
                ends_at_port = False
                break
            if not flops:
                ends_at_port = links[0] == ("PIN", f"scan_out[{chain}]")
                break
            members.append(flops[0])
            net = pin_net.get((flops[0], "QN"))
        roots = {clock_root(flop) for flop in members}
        last = members[-1] if members else ""
        synchronizer_end = re.search(r"(sync|stages)\.stage\\?\[0\\?\]", last) is not None
        chained.update(members)
        check.expect(members and ends_at_port and len(roots) == 1 and not synchronizer_end,
                     f"scan chain {chain}", f"{len(members)} flops, {len(roots)} clock source, ends at port {ends_at_port}, last on a synchronizer {synchronizer_end}")
    check.expect(scan_flops and chained == scan_flops, "scan coverage", f"{len(chained)} of {len(scan_flops)} scan flops in chains")
    plain = [name for name, value in components.items() if re.match(r"DFF", value[0]) and "clock_control" not in name and "clock_select" not in name]
    check.expect(not plain, "plain flops", f"{len(plain)} outside the clock controllers" + (f", such as {plain[0]}" if plain else ""))

    for line in check.lines:
        print(line)
    if check.failures:
        print(f"floorplan check FAILED: {len(check.failures)} of {len(check.lines)} items")
        return 1
    print(f"floorplan check passed: {len(check.lines)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
