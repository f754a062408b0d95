#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist_parse import Netlist
from scan_chains import trace

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^ICG")
CONTROLLER = re.compile(r"^\\?(core_clock_control|rx_clock_control|register_clock_select)\.")

QUIET_INPUTS = {
    "core_rst_n": "1'b0",
    "rx_rst_n": "1'b0",
    "hresetn": "1'b0",
    "mac_time": "48'h0",
    "m_axis_tready": "1'b0",
    "hsel": "1'b0",
    "haddr": "12'h0",
    "htrans": "2'b00",
    "hwrite": "1'b0",
    "hsize": "3'd2",
    "hburst": "3'd0",
    "hprot": "4'h0",
    "hwdata": "32'h0",
    "hready": "1'b1",
    "scan_in": "8'h0",
}
for lane in range(4):
    QUIET_INPUTS.update({
        f"mac{lane}_valid": "1'b0",
        f"mac{lane}_first": "1'b0",
        f"mac{lane}_data": "128'h0",
        f"mac{lane}_side": "64'h0",
    })
CLOCK_INPUTS = ["core_clk", "rx_clk", "hclk", "scan_clk", "test_mode", "scan_en"]
OUTPUTS = ["m_axis_tdata", "m_axis_tkeep", "m_axis_tlast", "m_axis_tvalid", "m_axis_tdest",
           "hrdata", "hreadyout", "hresp", "scan_out"]


# a domain clock is tapped where its controller drives it, found by walking back from a flop
# through the tree's buffers, inverters and clock gates
def clock_root(netlist, flop):
    net = netlist.pins[flop]["CLK"]
    inversions = 0
    path = []
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, inversions, "a port", path
        name, pin = driver
        if name is None:
            net = pin
            continue
        master = netlist.masters[name]
        if BUFFER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            net = netlist.pins[name]["A"]
        elif GATE.match(master) and not CONTROLLER.match(name):
            net = netlist.pins[name]["CLK"]
        else:
            return net, inversions, f"{master} {name}", path
        path.append(master)


def reference(net):
    return f"netlist.{net} " if net.startswith("\\") else f"netlist.{net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--domains", nargs="+", default=["core_clock:0", "rx_clock:4", "register_clock:7"],
                        help="DUT output and a scan chain of its domain")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    taps = []
    for item in args.domains:
        output, chain = item.split(":")
        try:
            flops, _ = trace(netlist, int(chain))
        except ValueError as error:
            sys.exit(f"ERROR {error}")
        net, inversions, driver, path = clock_root(netlist, flops[0])
        if driver == "a port":
            sys.exit(f"ERROR {output}: the clock of {flops[0]} comes from port {net} without a controller")
        print(f"{output}: net {net}, driven by {driver}, {len(path)} tree cells, {inversions} inversions")
        taps.append((output, net, inversions % 2))

    connections = [f"    .{port}({port})" for port in CLOCK_INPUTS]
    connections += [f"    .{port}({value})" for port, value in QUIET_INPUTS.items()]
    connections += [f"    .{port}()" for port in OUTPUTS]
    lines = [
        "module clock_control_dut (",
        *[f"  input  logic {port}," for port in CLOCK_INPUTS],
        "  output logic core_clock,",
        "  output logic rx_clock,",
        "  output logic register_clock",
        ");",
        "",
        "  surigao_rss netlist (",
        ",\n".join(connections),
        "  );",
        "",
    ]
    for output, net, inverted in taps:
        lines.append(f"  assign {output} = {'!' if inverted else ''}{reference(net)};")
    lines += ["", "endmodule", ""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
