#!/usr/bin/env python3
"""Rule spacing of clock nets in a routed DEF

Clock nets carry a non-default rule with twice the default spacing. A wire of another net that runs
parallel to a clock net's wire closer than that spacing, outside the TAPER parts near pins, is a pair.
With --start, only pairs that the start DEF does not have count, which is the ECO's criterion. The script
exits 1 if any pair counts.
"""
import argparse
import collections
import re
import sys

BUCKET = 2000


def lef_layers(path):
    """Default width and spacing of each routing layer, in microns."""
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
            layers[name] = {"routing": False}
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "TYPE":
            layers[name]["routing"] = words[1] == "ROUTING"
        elif name and words[0] in ("WIDTH", "SPACING") and len(words) == 3 and words[2] == ";":
            layers[name].setdefault(words[0].lower(), float(words[1]))
    return {name: values for name, values in layers.items() if values["routing"] and "width" in values}


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, lef):
    """Nets' metal shapes and the clock rules of a DEF."""
    units = 1000
    rules = {}
    vias = {}
    nets = {}
    section = None
    section_lines = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "NETS"):
                    section = words[0]
                    section_lines = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                for statement in statements(section_lines):
                    if section == "VIAS":
                        name = statement.split()[1]
                        metals = sorted(set(re.findall(r"\b(M\d)\b", statement)), key=lambda layer: int(layer[1:]))
                        vias[name] = (metals[0], metals[-1])
                    elif section == "NONDEFAULTRULES":
                        name = statement.split()[1]
                        rules[name] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                                       re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", statement)}
                    else:
                        net = parse_net(statement)
                        nets[net["name"]] = net
                section = None
                continue
            section_lines.append(line)
    defaults = {layer: (round(values["width"] * units), round(values.get("spacing", 0) * units))
                for layer, values in lef.items()}
    return nets, rules, vias, defaults


def parse_net(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    net = {"name": tokens[1], "rule": None, "paths": []}
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword == "NONDEFAULTRULE":
                net["rule"] = tokens[index + 2]
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                end = index + 2
                while end < len(tokens) and tokens[end] not in ("+", ";"):
                    end += 1
                path = []
                for token in tokens[index + 2:end]:
                    if token == "NEW":
                        net["paths"].append(path)
                        path = []
                    else:
                        path.append(token)
                net["paths"].append(path)
                index = end
                continue
        index += 1
    return net


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return ("M" + match.group(1), "M" + match.group(2))
    raise ValueError(f"unknown via {name}")


def shapes(net, rules, vias, defaults):
    """Rectangles of a net's wires and patches, each with its layer and whether it follows the rule."""
    rule = rules.get(net["rule"]) if net["rule"] else None
    for path in net["paths"]:
        if not path:
            continue
        layer = path[0]
        tapered = False
        position = 1
        while position < len(path) and path[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            tapered = tapered or path[position].startswith("TAPER")
            position += 2 if path[position] in ("TAPERRULE", "STYLE", "MASK") else 1
        ruled = rule is not None and not tapered
        previous = None
        while position < len(path):
            token = path[position]
            if token == "(":
                close = path.index(")", position)
                values = path[position + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and layer in defaults:
                    width = rule[layer][0] if ruled and layer in rule else defaults[layer][0]
                    half = width // 2
                    yield (layer, min(x, previous[0]) - half, min(y, previous[1]) - half,
                           max(x, previous[0]) + half, max(y, previous[1]) + half, ruled)
                previous = (x, y)
                position = close + 1
            elif token == "RECT":
                values = [int(value) for value in path[position + 2:position + 6]]
                if previous is not None and layer in defaults:
                    yield (layer, previous[0] + values[0], previous[1] + values[1],
                           previous[0] + values[2], previous[1] + values[3], False)
                position += 7
            elif token == "VIRTUAL":
                position += 5
            elif token == "MASK":
                position += 2
            else:
                bottom, top = via_layers(token, vias)
                layer = top if layer == bottom else bottom
                position += 1


def pairs(nets, rules, vias, defaults):
    """Pairs of a clock net and another net that run parallel closer than the rule's spacing."""
    ruled = collections.defaultdict(list)
    for net in nets.values():
        if not net["rule"]:
            continue
        for shape in shapes(net, rules, vias, defaults):
            if shape[5]:
                spacing = rules[net["rule"]][shape[0]][1]
                for bx in range((shape[1] - spacing) // BUCKET, (shape[3] + spacing) // BUCKET + 1):
                    for by in range((shape[2] - spacing) // BUCKET, (shape[4] + spacing) // BUCKET + 1):
                        ruled[(shape[0], bx, by)].append((net["name"], shape, spacing))
    found = set()
    for net in nets.values():
        if net["rule"]:
            continue
        for shape in shapes(net, rules, vias, defaults):
            layer, x0, y0, x1, y1, _ = shape
            candidates = set()
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    candidates.update((name, other, spacing) for name, other, spacing in ruled.get((layer, bx, by), ()))
            for name, other, spacing in candidates:
                gap_x = max(other[1] - x1, x0 - other[3], 0)
                gap_y = max(other[2] - y1, y0 - other[4], 0)
                overlap_x = min(x1, other[3]) - max(x0, other[1])
                overlap_y = min(y1, other[4]) - max(y0, other[2])
                if gap_x == 0 and overlap_x > 0 and 0 < gap_y < spacing:
                    found.add((name, net["name"], layer))
                elif gap_y == 0 and overlap_y > 0 and 0 < gap_x < spacing:
                    found.add((name, net["name"], layer))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with the layers' default width and spacing")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF to check")
    parser.add_argument("--start", help="routed DEF whose pairs do not count")
    args = parser.parse_args()

    lef = lef_layers(args.lef)
    print(f"rule spacing: reading {args.def_file}")
    nets, rules, vias, defaults = read_def(args.def_file, lef)
    if not rules or not any(net["rule"] for net in nets.values()):
        print("rule spacing: FAIL, the DEF has no net with a non-default rule")
        return 1
    found = pairs(nets, rules, vias, defaults)
    print(f"rule spacing: {len(found)} pairs of a clock net and a net within its rule's spacing")
    counted = found
    if args.start:
        print(f"rule spacing: reading {args.start}")
        start = pairs(*read_def(args.start, lef))
        print(f"rule spacing: {len(start)} pairs in the start DEF")
        counted = found - start
    for name, other, layer in sorted(counted)[:20]:
        print(f"rule spacing: {other} runs within the rule's spacing of {name} on {layer}")
    if counted:
        print(f"rule spacing: FAIL, {len(counted)} pairs")
        return 1
    print("rule spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
