#!/usr/bin/env python3
import re
import sys

sections = {}
module = None
for line in open(sys.argv[1]):
    match = re.match(r"=== (\S+) ===", line)
    if match:
        module = match.group(1)
        continue
    match = re.match(r"\s+(\d+)\s+([\d.]+)\s+cells$", line)
    if match and module and module not in sections:
        sections[module] = (int(match.group(1)), float(match.group(2)))

print(f"{'module':28} {'cells':>9} {'area um2':>10}")
for module, (cells, area) in sorted(sections.items(), key=lambda item: -item[1][0]):
    print(f"{module:28} {cells:9d} {area:10.1f}")
