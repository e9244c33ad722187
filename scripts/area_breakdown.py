#!/usr/bin/env python3
"""Area of a synthesized netlist by module and by kind of cell."""

import argparse
import re
import sys
from collections import defaultdict

KINDS = ("flops", "hold muxes", "clock gates", "buffers and inverters", "other logic")


def read_sizes(lef_paths):
    """Return the area of each cell of the LEF files, in um2."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
                    name = None
    return sizes


def read_netlist(path):
    """Return {module: [(cell, instance, {pin: net})]} of a structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;].*?\bendmodule\b", text, flags=re.S):
        name = match.group(1)
        body = match.group(0)
        cells = []
        for statement in body.split(";"):
            cell = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not cell:
                continue
            master, instance, pins = cell.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", pins, flags=re.S):
                connections[pin.group(1)] = pin.group(2).strip()
            cells.append((master, instance, connections))
        modules[name] = cells
    if not modules:
        sys.exit(f"area breakdown: no module in {path}")
    return modules


def kind_of(master):
    if master.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffers and inverters"
    return "other logic"


def classify(cells, sizes, macros):
    """Return area by kind, hold-mux bits and flop bits of one module's own cells."""
    area = defaultdict(float)
    driver = {}
    for master, instance, pins in cells:
        for pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
            if pin in pins:
                driver[pins[pin]] = (master, instance, pins)
    inverted = defaultdict(list)
    for master, instance, pins in cells:
        if master.startswith("INV") and "A" in pins:
            inverted[pins["A"]].append(pins.get("Y"))
    hold = set()
    flops = 0
    held = 0
    for master, instance, pins in cells:
        if kind_of(master) != "flops" or "D" not in pins:
            continue
        flops += 1
        outputs = {pins.get("QN"), pins.get("Q")} - {None}
        # Take the register's own value and its complement through one inverter
        own = set(outputs)
        for net in outputs:
            own.update(inverted[net])
        feeding = driver.get(pins["D"])
        if feeding and kind_of(feeding[0]) == "other logic":
            inputs = {net for pin, net in feeding[2].items() if pin not in ("Y",)}
            if inputs & own:
                hold.add(feeding[1])
                held += 1
    for master, instance, pins in cells:
        if master in macros:
            continue
        if master not in sizes:
            continue
        size = sizes[master]
        kind = kind_of(master)
        if instance in hold:
            kind = "hold muxes"
        area[kind] += size
    return area, held, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"area breakdown: no module {args.top} in {args.netlist}")
    print(f"area breakdown: {args.netlist}, {len(modules)} modules, {len(sizes)} cell sizes")

    # Count each module's instances below the top
    counts = defaultdict(int)

    def walk(name, times, path):
        counts[(name, path)] += times
        for master, instance, pins in modules[name]:
            if master in modules:
                walk(master, times, f"{path}/{instance.lstrip(chr(92))}")

    walk(args.top, 1, args.top)

    unknown = set()
    for cells in modules.values():
        for master, instance, pins in cells:
            if master not in modules and master not in sizes and master not in args.macros:
                unknown.add(master)
    if unknown:
        sys.exit(f"area breakdown: no size for {sorted(unknown)}")

    totals = defaultdict(float)
    rows = []
    for (name, path), times in sorted(counts.items(), key=lambda item: item[0][1]):
        area, held, flops = classify(modules[name], sizes, set(args.macros) | set(modules))
        rows.append((path, name, area, held, flops))
        for kind in KINDS:
            totals[kind] += area[kind]
    header = f"{'instance':44} {'module':22} " + " ".join(f"{kind:>12}" for kind in KINDS)
    print(header.replace("buffers and inverters", "buf/inv").replace("clock gates", "gates"))
    print(f"{'':44} {'':22} " + " ".join(f"{'um2':>12}" for kind in KINDS) + f" {'total':>10} {'flops':>7} {'held':>7}")
    for path, name, area, held, flops in rows:
        total = sum(area.values())
        print(f"{path:44} {name:22} " + " ".join(f"{area[kind]:12.1f}" for kind in KINDS)
              + f" {total:10.1f} {flops:7d} {held:7d}")
    grand = sum(totals.values())
    print(f"{'all':44} {'':22} " + " ".join(f"{totals[kind]:12.1f}" for kind in KINDS) + f" {grand:10.1f}")
    print("area breakdown: share " + ", ".join(f"{kind} {100 * totals[kind] / grand:.1f}%" for kind in KINDS))


if __name__ == "__main__":
    main()
