#!/usr/bin/env python3
# Pin order check of the top

import argparse
import re
import subprocess
import sys

EDGES = ("north", "south", "west")
problems = []


def say(text):
    print(f"pin order: {text}", flush=True)


def problem(text):
    problems.append(text)
    say(f"FAIL {text}")


def evaluate(expression, values):
    expression = re.sub(r"(\d)([a-z])", r"\1*\2", expression.strip("` "))
    return int(eval(expression, {"__builtins__": {}}, values))


# Expand the pin names of one list item, with its loops
def expand(text, values):
    loop = re.search(r"[Ff]or each \w+ ``(\w)`` from (``[^`]+``|\d+) to (``[^`]+``|\d+)(?::| the pair)", text)
    if not loop:
        return names_in(text, values)
    names = names_in(text[:loop.start()], values)
    variable = loop.group(1)
    for value in range(evaluate(loop.group(2), values), evaluate(loop.group(3), values) + 1):
        names += expand(text[loop.end():], dict(values, **{variable: value}))
    return names


def names_in(text, values):
    names = []
    for base, index, last in re.findall(r"``(\w+)(?:\[([^\]`]+)\])?``(?:\s+to\s+``\[([^\]`]+)\]``)?", text):
        if last:
            names += [f"{base}[{bit}]" for bit in range(evaluate(index, values), evaluate(last, values) + 1)]
        elif index:
            names.append(f"{base}[{evaluate(index, values)}]")
        else:
            names.append(base)
    return names


# Read the order of the document's section Pin order and the table of edges
def read_document(path):
    lines = open(path).read().split("\n")
    headings = [(at, lines[at + 1][0]) for at in range(len(lines) - 1)
                if lines[at].strip() and re.fullmatch(r"([=\-~^\"'])\1+", lines[at + 1])
                and len(lines[at + 1]) >= len(lines[at])]
    levels = []
    for at, mark in headings:
        if mark not in levels:
            levels.append(mark)
    found = [(at, mark) for at, mark in headings if lines[at] == "Pin order"]
    if not found:
        problem(f"{path} has no section Pin order")
        return {}, {}
    start, mark = found[0]
    end = next((at for at, other in headings if at > start and levels.index(other) <= levels.index(mark)), len(lines))
    section = lines[start:end]
    table = {}
    for line in lines:
        if match := re.match(r"(north|south|west)\s+.*?\s(\d+)\s+.*?\s(M\d) and (M\d)\s*$", line):
            table[match.group(1)] = (int(match.group(2)), [match.group(3), match.group(4)])
    orders = {}
    edge = None
    item = None
    for line in section + [""]:
        if match := re.fullmatch(r"(North|South|West) edge", line):
            edge = match.group(1).lower()
            orders[edge] = []
            continue
        if edge is None:
            continue
        if line.startswith("#. "):
            if item is not None:
                orders[edge] += expand(item, {})
            item = line[3:]
        elif item is not None and line.startswith("   ") and line.strip():
            item += " " + line.strip()
        elif item is not None:
            orders[edge] += expand(item, {})
            item = None
    return orders, table


# Read the order from which the layout places the pins
def read_layout_order(path):
    script = (f"source {{{path}}}\n"
              "foreach edge {north south west} { puts \"order $edge [join [set ${edge}_order] { }]\" }\n"
              "dict for {edge layers} $edge_layers { puts \"layers $edge $layers\" }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        problem(f"{path} does not run: {result.stderr.strip()}")
        return {}, {}
    orders = {}
    layers = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "order":
            orders[words[1]] = words[2:]
        elif words[0] == "layers":
            layers[words[1]] = words[2:]
    return orders, layers


def read_pins(path):
    pins = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        order, name, direction, layer, x, y = line.split()
        pins.append({"name": name, "layer": layer, "x": float(x), "y": float(y)})
    return pins


def compare(edge, label, found, expected):
    if found == expected:
        return
    if len(found) != len(expected):
        problem(f"{edge}: {label} holds {len(found)} pins, expected {len(expected)}")
    misplaced = [at for at in range(min(len(found), len(expected))) if found[at] != expected[at]]
    for at in misplaced[:6]:
        problem(f"{edge}: {label} has {found[at]} at position {at + 1}, where {expected[at]} belongs")
    if len(misplaced) > 6:
        problem(f"{edge}: {label} has {len(misplaced) - 6} more pins out of place")


def main():
    parser = argparse.ArgumentParser(description="Compare the pin files of the top with the documented order")
    parser.add_argument("--pins", required=True, help="folder with DESIGN_pins_EDGE.txt")
    parser.add_argument("--design", default="rse")
    parser.add_argument("--document", required=True)
    parser.add_argument("--layout-order", required=True)
    options = parser.parse_args()

    documented, table = read_document(options.document)
    layout, layers = read_layout_order(options.layout_order)
    for edge in EDGES:
        if edge not in documented or not documented[edge]:
            problem(f"{edge}: the document gives no order")
            continue
        expected = documented[edge]
        say(f"{edge}: the document lists {len(expected)} pins, from {expected[0]} to {expected[-1]}")
        if len(set(expected)) != len(expected):
            problem(f"{edge}: the document lists a pin twice")
        compare(edge, "the layout's order", layout.get(edge, []), expected)

        # Hold the pin file to the order, the layers and the table
        path = f"{options.pins}/{options.design}_pins_{edge}.txt"
        try:
            pins = read_pins(path)
        except OSError as error:
            problem(f"{edge}: {error}")
            continue
        compare(edge, path.split("/")[-1], [pin["name"] for pin in pins], expected)
        edge_layers = layers.get(edge, [])
        if edge in table:
            count, listed_layers = table[edge]
            if count != len(expected):
                problem(f"{edge}: the document's table gives {count} pins, its order {len(expected)}")
            if sorted(listed_layers) != sorted(edge_layers):
                problem(f"{edge}: the document's table gives layers {listed_layers}, the layout {edge_layers}")
        else:
            problem(f"{edge}: no row in the document's table")
        wrong_layer = [pin for at, pin in enumerate(pins) if edge_layers and pin["layer"] != edge_layers[at % 2]]
        for pin in wrong_layer[:6]:
            problem(f"{edge}: {pin['name']} is on {pin['layer']}, out of turn on {' and '.join(edge_layers)}")
        say(f"{edge}: {path.split('/')[-1]} holds {len(pins)} pins on {', '.join(sorted({pin['layer'] for pin in pins}))}")

    if problems:
        say(f"FAIL, {len(problems)} problems")
        sys.exit(1)
    say("PASS, the pin files, the document and the layout's order agree on every edge")


if __name__ == "__main__":
    main()
