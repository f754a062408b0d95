import re
from collections import defaultdict

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
DECLARATIONS = ("wire", "input", "output", "inout", "module", "endmodule")


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.assigns = []
        self.loads = defaultdict(list)
        self.drivers = {}
        text = open(path).read()
        # a semicolon inside an escaped name would split its statement. The flow writes none.
        for statement in text.split(";"):
            body = statement.strip()
            if not body or body.startswith(DECLARATIONS):
                continue
            match = ASSIGN.match(body)
            if match:
                self.assigns.append((match.group(1), match.group(2)))
                continue
            match = STATEMENT.match(body)
            if not match:
                continue
            master, name, connections = match.groups()
            pins = {pin: net for pin, net in CONNECTION.findall(connections) if net}
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.assigns:
            self.loads[source].append((None, target))
            self.drivers[target] = (None, source)

    def instances(self, pattern):
        expression = re.compile(pattern)
        return [name for name, master in self.masters.items() if expression.match(master)]
