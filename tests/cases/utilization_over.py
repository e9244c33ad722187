#!/usr/bin/env python3
"""Top synthesized netlist with flops added to bring the starting utilization half a point over 52%."""

import re
import sys

netlist, check_log, lef, output = sys.argv[1:5]
cell = "DFFHQNx1_ASAP7_75t_R"

# Read the measured figures of the clean check
text = open(check_log).read()
found = re.search(r"check_floorplan: synthesized ([0-9.]+) um2 \(.*\) over a core of ([0-9.]+) um2", text)
if not found:
    sys.exit(f"utilization over: no synthesized area in {check_log}")
synthesized, core = float(found.group(1)), float(found.group(2))

# Size one added flop from the library
size = re.search(rf"MACRO {cell}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", open(lef).read(), flags=re.S)
if not size:
    sys.exit(f"utilization over: no {cell} in {lef}")
area = float(size.group(1)) * float(size.group(2))

# Add flops up to 52.5%
target = 0.525 * core
count = max(0, int((target - synthesized) / area) + 1)
with open(output, "w") as stream:
    stream.write(open(netlist).read())
    for index in range(count):
        stream.write(f"  {cell} utilization_fault_{index} (\n  );\n")
print(f"utilization over: {synthesized:.1f} um2 measured over {core:.1f} um2 ({100 * synthesized / core:.2f}%), "
      f"{count} flops of {area:.4f} um2 added for {100 * (synthesized + count * area) / core:.2f}%")
