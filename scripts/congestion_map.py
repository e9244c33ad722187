#!/usr/bin/env python3
"""Map of the global router's congestion markers over the strip, as text."""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="congestion report of the global route")
parser.add_argument("--width", type=float, default=375.516)
parser.add_argument("--height", type=float, default=75.06)
parser.add_argument("--step-x", type=float, default=5.0)
parser.add_argument("--step-y", type=float, default=3.0)
args = parser.parse_args()

# Sum the overflow of each marker into its bin
text = open(args.report).read()
bins = Counter()
total = 0
markers = 0
for block in text.split("violation type:")[1:]:
    found = re.search(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", block)
    if not found:
        sys.exit(f"congestion map: a marker without overflow or box in {args.report}")
    overflow = int(found.group(1))
    x, y = float(found.group(2)), float(found.group(3))
    bins[(int(x // args.step_x), int(y // args.step_y))] += overflow
    total += overflow
    markers += 1
if not markers:
    sys.exit(f"congestion map: no marker in {args.report}")

# Print one character a bin, north at the top
levels = " .:-=+*#%@"
columns = int(args.width // args.step_x) + 1
rows = int(args.height // args.step_y) + 1
print(f"congestion map: {args.report}, {markers} markers, overflow {total} tracks")
for row in range(rows - 1, -1, -1):
    line = "".join(levels[min(9, (bins[(column, row)] + 4) // 5)] if bins[(column, row)] else " "
                   for column in range(columns))
    print(f"{row * args.step_y:5.1f} |{line}|")
print("      " + "".join(str(int(column * args.step_x // 100)) if column * args.step_x % 100 == 0 else " "
                         for column in range(columns)))
print(f"bins of {args.step_x} x {args.step_y} um, x marked every 100 um; a character stands for up to 5 "
      f"tracks of overflow per step of the scale ' .:-=+*#%@'")

# Sum the overflow by stretch of the strip
stretches = Counter()
for (column, row), overflow in bins.items():
    stretches[int(column * args.step_x // 25) * 25] += overflow
print("overflow by 25 um of x: " + ", ".join(f"{x}-{x + 25}: {stretches[x]}" for x in sorted(stretches)))
