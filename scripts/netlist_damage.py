#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist_parse import Netlist
from scan_chains import trace


def escaped(name):
    return name if name.startswith("\\") or re.fullmatch(r"\w+", name) else "\\" + name


def reconnect(text, instance, pin, net):
    start = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s+\(", text, re.M)
    if not start:
        sys.exit(f"no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"{instance} has no pin {pin}")
    return text[:start.start()] + changed + text[end:]


def declare(text, line):
    # ahead of the first wire, so that no net is used before it is declared
    first = re.search(r"^\s*wire\b", text, re.M)
    return text[:first.start()] + line + "\n" + text[first.start():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cut-chain", type=int, help="scan input of the chain's middle flop left floating")
    parser.add_argument("--float-output", help="output port whose driver is disconnected")
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"), help="pin tied to 0 or 1")
    args = parser.parse_args()

    text = args.netlist.read_text()
    if args.cut_chain is not None:
        flops, _ = trace(Netlist(args.netlist), args.cut_chain)
        victim = flops[len(flops) // 2]
        text = declare(text, " wire damage_cut;")
        text = reconnect(text, victim, "SI", "damage_cut")
        print(f"chain {args.cut_chain}: scan input of flop {len(flops) // 2} ({victim}) left floating")
    if args.float_output:
        netlist = Netlist(args.netlist)
        driver = netlist.drivers.get(args.float_output)
        if driver is None:
            sys.exit(f"no driver on {args.float_output}")
        name, pin = driver
        text = declare(text, " wire damage_float;")
        if name is None:
            text = re.sub(r"^\s*assign\s+" + re.escape(args.float_output) + r"\s*=.*?;\n", "", text, flags=re.M)
        else:
            text = reconnect(text, name, pin, "damage_float")
        print(f"{args.float_output}: driver {name or pin} disconnected")
    if args.tie:
        instance, pin, value = args.tie
        text = declare(text, f" wire damage_tie = 1'b{value};")
        text = reconnect(text, escaped(instance), pin, "damage_tie")
        print(f"{instance} {pin}: tied to {value}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)


if __name__ == "__main__":
    main()
