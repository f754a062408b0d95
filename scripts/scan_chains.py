#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist_parse import Netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def follow(netlist, net, inversions, seen):
    reached = []
    for name, pin in netlist.loads.get(net, []):
        if name is None:
            port = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if port:
                reached.append(("out", int(port.group(1)), inversions))
            else:
                reached += follow(netlist, pin, inversions, seen)
            continue
        master = netlist.masters[name]
        if pin == "SI" and SCAN_FLOP.match(master):
            reached.append(("flop", name, inversions))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and name not in seen:
            seen.add(name)
            step = 1 if INVERTER.match(master) else 0
            reached += follow(netlist, netlist.pins[name]["Y"], inversions + step, seen)
        elif pin == "A" and master.startswith("AND2") and name.startswith("scan_out_gate_") and name not in seen:
            # the port gate, open in both test modes
            seen.add(name)
            reached += follow(netlist, netlist.pins[name]["Y"], inversions, seen)
    port = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if port:
        reached.append(("out", int(port.group(1)), inversions))
    return reached


def trace(netlist, chain):
    flops = []
    inversions = 0
    on_chain = set()
    net = f"scan_in[{chain}]"
    while True:
        reached = follow(netlist, net, 0, set())
        flops_next = [item for item in reached if item[0] == "flop"]
        ports = [item for item in reached if item[0] == "out"]
        if flops and ports:
            if flops_next or len(ports) != 1:
                raise ValueError(f"chain {chain}: {net} reaches {len(flops_next)} scan inputs and {len(ports)} ports")
            if ports[0][1] != chain:
                raise ValueError(f"chain {chain}: ends on scan_out[{ports[0][1]}]")
            return flops, inversions + ports[0][2]
        if len(flops_next) != 1:
            raise ValueError(f"chain {chain}: after {len(flops)} flops, {net} reaches "
                             f"{len(flops_next)} scan inputs and no scan_out")
        _, name, steps = flops_next[0]
        if name in on_chain:
            raise ValueError(f"chain {chain}: loops at {name}")
        on_chain.add(name)
        flops.append(name)
        inversions += steps + 1
        net = netlist.pins[name].get("QN")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no QN net")


def enable_nets(netlist):
    """Nets that follow scan_en through buffers and inverters alone, each with its polarity, so
    that an even one is high whenever scan_en is. A net reached in both polarities is odd."""
    reached = {"scan_en": 0}
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            if name is None or pin != "A":
                continue
            master = netlist.masters[name]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                continue
            output = netlist.pins[name].get("Y")
            polarity = 2 if reached[net] == 2 else reached[net] ^ (1 if INVERTER.match(master) else 0)
            if output is None or reached.get(output) in (polarity, 2):
                continue
            reached[output] = polarity if output not in reached else 2
            pending.append(output)
    return {net for net, polarity in reached.items() if polarity == 0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", type=Path, required=True)
    parser.add_argument("--list", type=Path, help="flop names of every chain, in shift order")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    scan_flops = set(netlist.instances(SCAN_FLOP.pattern))
    plusargs = []
    listing = []
    placed = set()
    failed = False
    for chain in range(args.chains):
        try:
            flops, inversions = trace(netlist, chain)
        except ValueError as error:
            print(f"ERROR {error}")
            failed = True
            continue
        placed.update(flops)
        inverting = inversions % 2
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inverting else 'not inverting'}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverting}"]
        listing += [f"{chain} {index} {name}" for index, name in enumerate(flops)]

    left = scan_flops - placed
    print(f"{len(scan_flops)} scan flops, {len(placed)} on the chains")
    if left and not failed:
        print(f"ERROR {len(left)} scan flops on no chain, such as {sorted(left)[0]}")
        failed = True

    # the shift constraints leave the scan flops' D inputs out of hold: each SE must then be
    # scan_en itself, through buffers only
    enabled = enable_nets(netlist)
    unheld = sorted(name for name in scan_flops if netlist.pins[name].get("SE") not in enabled)
    print(f"{len(scan_flops) - len(unheld)} of {len(scan_flops)} scan enables follow scan_en through buffers and inverter pairs")
    if unheld:
        print(f"ERROR {len(unheld)} scan flops take SE from elsewhere, such as {unheld[0]}")
        failed = True

    args.plusargs.write_text(" ".join(plusargs) + "\n")
    if args.list:
        args.list.write_text("\n".join(listing) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
