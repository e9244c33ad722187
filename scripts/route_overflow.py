#!/usr/bin/env python3
"""Global-route overflow of two databases, over the whole die and inside a region."""

import argparse
import re
import sys


def read_markers(path):
    """Return (congestion, box) of each marker of a congestion report."""
    markers = []
    congestion = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                congestion = None
            elif line.startswith("comment:"):
                found = re.search(r"congestion:(\d+)", line)
                if not found:
                    raise ValueError(f"{path}: no congestion figure in '{line}'")
                congestion = int(found.group(1))
            elif line.startswith("bbox"):
                found = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if not found or congestion is None:
                    raise ValueError(f"{path}: marker without congestion or box at '{line}'")
                markers.append((congestion, tuple(float(value) for value in found.groups())))
    if not markers:
        raise ValueError(f"{path}: no markers")
    return markers


def inside(box, region):
    x0, y0, x1, y1 = box
    return x0 >= region[0] and y0 >= region[1] and x1 <= region[2] and y1 <= region[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changes", required=True, help="the ECO's list of changes, with its placed cells")
    parser.add_argument("--margin", type=float, default=10.0, help="um around the placed cells")
    args = parser.parse_args()

    # Take the region around the cells that the ECO placed
    points = []
    with open(args.changes) as changes:
        for line in changes:
            found = re.match(r"cell placed \S+ at ([\d.]+) ([\d.]+) ", line)
            if found:
                points.append((float(found.group(1)), float(found.group(2))))
    if not points:
        print(f"route overflow: FAIL, no placed cell in {args.changes}")
        return 1
    region = [min(x for x, _ in points) - args.margin, min(y for _, y in points) - args.margin,
              max(x for x, _ in points) + args.margin, max(y for _, y in points) + args.margin]
    print("route overflow: region x %.1f to %.1f um, y %.1f to %.1f um, around %d placed cells"
          % (region[0], region[2], region[1], region[3], len(points)))

    # Sum the overflow of each report
    totals = {}
    for name, path in (("before", args.before), ("after", args.after)):
        try:
            markers = read_markers(path)
        except (OSError, ValueError) as error:
            print(f"route overflow: FAIL, {error}")
            return 1
        whole = sum(congestion for congestion, _ in markers)
        local = sum(congestion for congestion, box in markers if inside(box, region))
        totals[name] = (whole, local)
        print(f"route overflow: {name}: {whole} tracks over the die, {local} in the region, {len(markers)} markers")

    # Compare the region
    change = totals["after"][1] - totals["before"][1]
    if change > 0:
        print(f"route overflow: FAIL, the region gains {change} tracks")
        return 1
    print(f"route overflow: PASS, the region changes by {change} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
