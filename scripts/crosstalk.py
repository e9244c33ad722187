#!/usr/bin/env python3
# Coupling and parallel runs of a routed level

import argparse
import re
import sys
import time
from collections import defaultdict

START = time.time()


def say(text):
    print(f"crosstalk: {text}", flush=True)


def stop(text):
    print(f"crosstalk: FAIL {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Read the extracted parasitics
# Each coupling capacitor is listed under both of its nets, so the level's coupling total is half the sum
# over nets, and a pair's coupling is the mean of what its two nets list.
def read_spef(path):
    say(f"reading {path}")
    scale = None
    names = {}
    nets = {}
    pins = {}
    ports = set()
    couplings = []
    section = "header"
    net = None
    try:
        stream = open(path)
    except OSError as error:
        stop(f"cannot read the parasitics: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                units = {"PF": 1000.0, "FF": 1.0}
                if len(words) != 3 or words[2] not in units:
                    stop(f"{path}:{number}: capacitance unit not understood: {line.strip()}")
                scale = float(words[1]) * units[words[2]]
                continue
            if key == "*NAME_MAP":
                section = "names"
                continue
            if key == "*PORTS":
                section = "ports"
                continue
            if key == "*D_NET":
                if len(words) != 3:
                    stop(f"{path}:{number}: net header not understood: {line.strip()}")
                net = words[1]
                nets[net] = {"total": float(words[2]), "ground": 0.0, "coupling": 0.0, "driver": "", "loads": [],
                             "port": False}
                section = "net"
                if len(nets) % 10000 == 0:
                    say(f"{len(nets)} nets read")
                continue
            if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if net is None:
                    stop(f"{path}:{number}: {key} outside a net")
                section = key[1:].lower()
                continue
            if key == "*END":
                net = None
                section = "between"
                continue
            if section == "names" and len(words) == 2 and key.startswith("*"):
                names[key] = words[1]
            elif section == "ports" and len(words) >= 2:
                ports.add(key)
            elif section == "conn" and key in ("*I", "*P") and len(words) >= 3:
                pins[words[1]] = net
                if key == "*P":
                    ports.add(words[1])
                    nets[net]["port"] = True
                if (key == "*I" and words[2] == "O") or (key == "*P" and words[2] == "I"):
                    nets[net]["driver"] = words[1]
                else:
                    nets[net]["loads"].append(words[1])
            elif section == "conn" and key.startswith("*") and key in ("*C", "*L", "*D", "*S"):
                continue
            elif section == "cap" and len(words) == 3:
                nets[net]["ground"] += float(words[2])
            elif section == "cap" and len(words) == 4:
                nets[net]["coupling"] += float(words[3])
                couplings.append((net, words[1], words[2], float(words[3])))
            elif section == "res" and len(words) == 4:
                continue
            elif section == "header" and key.startswith("*"):
                continue
            else:
                stop(f"{path}:{number}: line not understood in section {section}: {line.strip()[:120]}")
    if scale is None:
        stop(f"{path} has no *C_UNIT")
    if not nets:
        stop(f"{path} has no net")
    say(f"{len(nets)} nets, {len(couplings)} coupling capacitors read")

    # Find the net of each coupling capacitor's far node
    # A node is a net's own node (NET:N), a pin of an instance (INSTANCE:PIN) or a port.
    def owner(node):
        if node in pins:
            return pins[node]
        head = node.rsplit(":", 1)[0]
        if head in nets:
            return head
        if node in nets:
            return node
        return None

    pairs = defaultdict(float)
    lost = 0
    for net, near, far, value in couplings:
        other = owner(far)
        if other is None:
            lost += 1
            continue
        if other != net:
            pairs[tuple(sorted((net, other)))] += value / 2
    if lost:
        stop(f"{lost} coupling capacitors end on a node of no known net")

    def named(key):
        return plain(names.get(key, key))

    def pin_name(node):
        head, _, pin = node.rpartition(":")
        return f"{named(head)}/{pin}" if head else f"port {named(node)}"

    # Name one load of each net, a macro, port or register pin where there is one, since repair buffers and
    # scan inputs say little about what a net carries
    def rank(load):
        if load.startswith("port ") or re.match(r"^u_bank_\d+/", load) or ".u_macro/" in load:
            return 0
        if load.startswith("u_") and not load.endswith("/SI"):
            return 1
        if load.startswith("u_"):
            return 2
        return 3

    table = {}
    for key, figures in nets.items():
        loads = sorted((pin_name(node) for node in figures["loads"]), key=rank)
        load = loads[0] if loads else ""
        table[named(key)] = {
            "total": figures["total"] * scale,
            "ground": figures["ground"] * scale,
            "coupling": figures["coupling"] * scale,
            "driver": pin_name(figures["driver"]) if figures["driver"] else "",
            "load": load,
            "loads": len(loads),
            "port": figures["port"],
        }
    pair_table = {(named(a), named(b)): value * scale for (a, b), value in pairs.items()}

    mismatched = [name for name, figures in table.items()
                  if abs(figures["ground"] + figures["coupling"] - figures["total"]) > 1e-3 + 1e-3 * figures["total"]]
    if mismatched:
        stop(f"{len(mismatched)} nets whose capacitors do not add up to their total, first {mismatched[0]}")
    return table, pair_table


# Read the routed wires and the bank placements
def tokens_of(path):
    say(f"reading {path}")
    try:
        stream = open(path)
    except OSError as error:
        stop(f"cannot read the layout: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                yield number, word


def read_def(path, macro, macro_size):
    units = None
    tracks = defaultdict(set)
    places = []
    wires = []
    stream = tokens_of(path)
    statement = []
    section = None
    count = 0

    for number, word in stream:
        statement.append(word)
        # END lines have no semicolon
        if word != ";" and not (statement[0] == "END" and len(statement) == 2):
            continue
        words = statement
        statement = []
        head = words[0]
        if head == "UNITS":
            units = int(words[3])
        elif head == "TRACKS":
            # TRACKS X|Y start DO count STEP step LAYER name ... ;
            axis, start, steps, step = words[1], int(words[2]), int(words[4]), int(words[6])
            for layer in words[words.index("LAYER") + 1:-1]:
                tracks[(layer, axis)].update(start + index * step for index in range(steps))
        elif head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = head
        elif head == "END":
            section = None
        elif section == "COMPONENTS" and head == "-":
            if words[2] == macro:
                at = words.index("(")
                places.append((words[1], int(words[at + 1]), int(words[at + 2]), words[at + 4]))
        elif section == "NETS" and head == "-":
            count += 1
            if count % 10000 == 0:
                say(f"{count} nets traced")
            wires.extend(net_wires(words, number))
    if units is None:
        stop(f"{path} has no UNITS")
    if not places:
        stop(f"{path} places no {macro}")
    if not wires:
        stop(f"{path} has no routed wire")
    width, height = (round(value * units) for value in macro_size)
    boxes = []
    for name, x, y, orient in places:
        turned = orient in ("E", "W", "FE", "FW")
        boxes.append((x, y, x + (height if turned else width), y + (width if turned else height)))
    say(f"{count} nets, {len(wires)} straight wires, {len(places)} instances of {macro}")
    return units, tracks, boxes, wires


# List the straight wires of one net statement
# Each is (net, layer, axis, coordinate, low, high), where axis X means a wire that runs along x at the
# given y. Vias, patches (RECT) and jumps (VIRTUAL) carry no run.
def net_wires(words, number):
    name = plain(words[1])
    wires = []
    index = 2
    use = "SIGNAL"
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] == "USE":
            use = words[index + 2]
        index += 1
    if use in ("POWER", "GROUND"):
        return wires
    index = 2
    while index < len(words) and words[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        index += 1
    layer = None
    point = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            point = None
            index += 2
            continue
        if word == "(":
            if layer is None:
                stop(f"line {number}: wire without a layer in net {name}")
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                stop(f"line {number}: point not understood in net {name}: {' '.join(values)}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and layer is not None:
                if y == point[1] and x != point[0]:
                    wires.append((name, layer, "X", y, min(x, point[0]), max(x, point[0])))
                elif x == point[0] and y != point[1]:
                    wires.append((name, layer, "Y", x, min(y, point[1]), max(y, point[1])))
                elif x != point[0] and y != point[1]:
                    stop(f"line {number}: diagonal wire in net {name}")
            point = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            index = close + 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            point = (int(values[0]), int(values[1]))
            index = close + 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if word == "TAPER":
            index += 1
            continue
        if word == "+" or word == ";":
            if word == "+" and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN",
                                                     "ESTCAP", "PROPERTY", "FREQUENCY", "ORIGINAL"):
                layer = None
                index += 3
                continue
            index += 1
            continue
        if point is not None and re.match(r"^[A-Za-z_][\w.\[\]$/-]*$", word):
            # A via ends the path on its layer, and the writer starts each wire again with NEW.
            layer = None
            point = None
            index += 1
            continue
        stop(f"line {number}: word {word!r} not understood in net {name}")
    return wires


# Clip wires to the banks and pair those on adjacent tracks
def parallel_runs(units, tracks, boxes, wires):
    def covered(axis, coordinate):
        spans = []
        for x0, y0, x1, y1 in boxes:
            if axis == "X" and y0 <= coordinate <= y1:
                spans.append((x0, x1))
            elif axis == "Y" and x0 <= coordinate <= x1:
                spans.append((y0, y1))
        spans.sort()
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        return merged

    by_track = defaultdict(list)
    length = defaultdict(int)
    off_track = 0
    for net, layer, axis, coordinate, low, high in wires:
        for start, end in covered(axis, coordinate):
            clipped = (max(low, start), min(high, end))
            if clipped[1] <= clipped[0]:
                continue
            length[layer] += clipped[1] - clipped[0]
            # Tracks of wires along x are the layer's Y tracks, and the other way round.
            if coordinate not in tracks[(layer, "Y" if axis == "X" else "X")]:
                off_track += 1
            by_track[(layer, axis, coordinate)].append((clipped[0], clipped[1], net))
    say(f"{sum(len(value) for value in by_track.values())} wire pieces over the banks, {off_track} off their tracks")

    runs = defaultdict(list)
    for (layer, axis, coordinate), pieces in by_track.items():
        grid = sorted(tracks[(layer, "Y" if axis == "X" else "X")])
        if coordinate not in tracks[(layer, "Y" if axis == "X" else "X")]:
            continue
        position = grid.index(coordinate)
        if position + 1 >= len(grid):
            continue
        neighbour = grid[position + 1]
        others = by_track.get((layer, axis, neighbour), [])
        for low, high, net in pieces:
            for other_low, other_high, other in others:
                if other == net:
                    continue
                start, end = max(low, other_low), min(high, other_high)
                if end > start:
                    key = (layer, axis, coordinate, neighbour) + tuple(sorted((net, other)))
                    runs[key].append((start, end))

    # Join touching overlaps of one pair on one pair of tracks into runs
    joined = []
    for key, spans in runs.items():
        spans.sort()
        current = list(spans[0])
        for start, end in spans[1:]:
            if start <= current[1]:
                current[1] = max(current[1], end)
            else:
                joined.append((current[1] - current[0], key, tuple(current)))
                current = [start, end]
        joined.append((current[1] - current[0], key, tuple(current)))
    joined.sort(reverse=True)
    total = defaultdict(int)
    for run, key, _ in joined:
        total[key[0]] += run
    return length, total, joined


def main():
    parser = argparse.ArgumentParser(description="Coupling from the parasitics and parallel runs over the banks")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro-lef", required=True, help="LEF of the macro over which runs are measured")
    parser.add_argument("--macro", default="rse_bank")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--run", default="", help="name of the run, for the report")
    arguments = parser.parse_args()

    # Take the macro's size from its LEF
    size = None
    try:
        text = open(arguments.macro_lef).read()
    except OSError as error:
        stop(f"cannot read the macro LEF: {error}")
    found = re.search(r"MACRO\s+%s\b(.*?)END\s+%s" % (re.escape(arguments.macro), re.escape(arguments.macro)), text, re.S)
    if found:
        size_match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(1))
        if size_match:
            size = (float(size_match.group(1)), float(size_match.group(2)))
    if size is None:
        stop(f"no SIZE of {arguments.macro} in {arguments.macro_lef}")

    nets, pairs = read_spef(arguments.spef)
    units, tracks, boxes, wires = read_def(arguments.layout, arguments.macro, size)
    length, total, runs = parallel_runs(units, tracks, boxes, wires)
    count = arguments.count

    # Report the level's capacitance
    ground = sum(figures["ground"] for figures in nets.values())
    coupling = sum(figures["coupling"] for figures in nets.values()) / 2
    print()
    print(f"run {arguments.run}" if arguments.run else f"parasitics {arguments.spef}")
    print(f"nets                 {len(nets)}")
    print(f"ground capacitance   {ground / 1000:.3f} pF")
    print(f"coupling capacitance {coupling / 1000:.3f} pF (each capacitor once)")
    print(f"coupling share       {100 * coupling / (ground + coupling):.1f}% of {(ground + coupling) / 1000:.3f} pF")
    sizable = [figures for figures in nets.values() if figures["total"] >= 5.0]
    shares = "  ".join(f"{sum(1 for figures in sizable if figures['coupling'] >= limit * figures['total'])} at {limit:.1f} or more"
                       for limit in (0.3, 0.5, 0.7))
    print(f"coupling ratio       {len(sizable)} nets of 5 fF or more: {shares}")

    mentioned = []

    def listed(name):
        if name not in mentioned:
            mentioned.append(name)
        return name

    def net_table(title, chosen):
        print()
        print(title)
        print(f"{'net':28} {'total':>8} {'coupling':>9} {'ratio':>6}")
        for name, figures in chosen:
            ratio = figures["coupling"] / figures["total"] if figures["total"] else 0.0
            print(f"{listed(name):28} {figures['total']:8.2f} {figures['coupling']:9.2f} {ratio:6.2f}")

    by_coupling = sorted(nets.items(), key=lambda item: -item[1]["coupling"])
    net_table("nets with the most coupling capacitance (fF)", by_coupling[:count])
    net_table("ports with the most coupling capacitance inside the block (fF)",
              [item for item in by_coupling if item[1]["port"]][:count])

    print()
    print(f"net pairs with the most coupling between them (fF)")
    for (first, second), value in sorted(pairs.items(), key=lambda item: -item[1])[:count]:
        print(f"{value:8.2f}  {listed(first)}  {listed(second)}")

    print()
    print(f"wires over the {arguments.macro} instances ({len(boxes)})")
    for layer in sorted(length):
        print(f"{layer:4} {length[layer] / units:10.1f} um of wire, {total.get(layer, 0) / units:9.1f} um beside another net on the next track")

    print()
    print(f"longest parallel runs on adjacent tracks over the {arguments.macro} instances")
    print(f"{'um':>7} {'layer':5} {'along':5} {'tracks (um)':19} {'from':>8} {'to':>8} {'coupling fF':>11}  nets")
    for run, key, (start, end) in runs[:count]:
        layer, axis, coordinate, neighbour, first, second = key
        mutual = pairs.get((first, second), pairs.get((second, first), 0.0))
        tracks_text = f"{coordinate / units:.3f}, {neighbour / units:.3f}"
        print(f"{run / units:7.2f} {layer:5} {axis.lower():5} {tracks_text:19} {start / units:8.2f} {end / units:8.2f} "
              f"{mutual:11.2f}  {listed(first)}  {listed(second)}")

    print()
    print("nets named above, with their driver and one of their loads")
    for name in mentioned:
        figures = nets.get(name)
        if figures is None:
            print(f"{name:28} not in the parasitics")
            continue
        plural = "" if figures["loads"] == 1 else "s"
        print(f"{name:28} {figures['driver'] or '-'} to {figures['load'] or '-'} ({figures['loads']} load{plural})")
    print()
    say(f"done in {time.time() - START:.0f} s")


if __name__ == "__main__":
    main()
