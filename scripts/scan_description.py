#!/usr/bin/env python3
# Scan description of a routed level

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SHIFT_LIMIT = 64


def say(text):
    print(f"scan description: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


# Read the flat structural netlist of one module
def read_netlist(path, blocks):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position]

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def reference():
        token = take()
        if token == "{":
            parts = []
            while peek() != "}":
                parts.extend(reference())
                if peek() == ",":
                    take()
            take()
            return parts
        base = name_of(token)
        if peek() == "[":
            take()
            index = take()
            if peek() == ":":
                take()
                take()
            take()
            return [f"{base}[{index}]"]
        return [base]

    modules = {}
    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(name_of(take()))
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (min(high, low), max(high, low))
                while True:
                    name = name_of(take())
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)]
                    if word == "input":
                        module.inputs.update(bits)
                    elif word == "output":
                        module.outputs.update(bits)
                    if take() == ";":
                        break
            elif word == "assign":
                left = reference()
                take()
                right = reference()
                take()
                for target, source in zip(left, right):
                    module.alias[target] = source
            else:
                cell = name_of(word)
                instance = name_of(take())
                pins = {}
                take()
                while peek() != ")":
                    take()
                    pin = take()
                    take()
                    nets = reference() if peek() != ")" else []
                    take()
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    if peek() == ",":
                        take()
                take()
                take()
                module.instances[instance] = (cell, pins)
        take()
        modules[module.name] = module

    # Tie each pin to its net, with assigns resolved
    for module in modules.values():
        for instance, (cell, pins) in module.instances.items():
            block = blocks.get(cell)
            for pin, net in pins.items():
                net = module.net(net)
                pins[pin] = net
                output = pin in block.outputs if block else pin in OUTPUT_PINS
                if output:
                    module.drivers[net] = (instance, pin)
                else:
                    module.loads[net].append((instance, pin))
    return modules


def kind_of(cell, blocks):
    if cell in blocks:
        return "segment"
    if re.match(r"SDF[HL]x", cell):
        return "flop"
    if re.match(r"D[HL]Lx", cell):
        return "lockup"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(CK)?INV", cell):
        return "inverter"
    return "other"


# Follow a pin back through buffers, inverters and clock gates to a port
def port_behind(module, net, blocks):
    for depth in range(SHIFT_LIMIT):
        net = module.net(net)
        if net in module.inputs:
            return net
        if net not in module.drivers:
            return None
        instance, pin = module.drivers[net]
        cell, pins = module.instances[instance]
        if cell.startswith("ICG"):
            net = pins.get("CLK")
        elif kind_of(cell, blocks) in ("buffer", "inverter"):
            net = pins.get("A")
        else:
            return None
        if net is None:
            return None
    return None


# Find the next element of a chain behind a net, through buffers and inverters
def next_element(module, net, blocks, ends):
    found = []
    frontier = [(module.net(net), 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ends:
            found.append(("end", net, None, inverted))
        for instance, pin in module.loads.get(net, []):
            cell, pins = module.instances[instance]
            kind = kind_of(cell, blocks)
            if (kind, pin) in (("flop", "SI"), ("lockup", "D"), ("segment", "scan_in")):
                found.append((kind, instance, cell, inverted))
            elif kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                frontier.append((pins["Y"], inverted ^ (kind == "inverter")))
    return found


# Trace every chain of a module from its scan inputs
def trace_chains(module, blocks, segments):
    scan_inputs = sorted((port for port in module.inputs if re.fullmatch(r"scan_in(\[\d+\])?", port)),
                         key=lambda port: int(re.sub(r"\D", "", port) or 0))
    ends = {module.net(port): port for port in module.outputs if re.fullmatch(r"scan_out(\[\d+\])?", port)}
    chains = []
    for port in scan_inputs:
        index = int(re.sub(r"\D", "", port) or 0)
        elements = []
        net = port
        inverted = 0
        while True:
            found = next_element(module, net, blocks, ends)
            if len(found) != 1:
                names = ", ".join(entry[1] for entry in found) or "nothing"
                fail(f"{module.name} chain {index}: the net {net} leads to {names}, expected one scan element")
            kind, name, cell, extra = found[0]
            inverted ^= extra
            if kind == "end":
                net = name
                break
            _, pins = module.instances[name]
            clock_pin = "clk" if kind == "segment" else "CLK"
            clock = port_behind(module, pins.get(clock_pin, ""), blocks)
            enable = None
            if kind == "flop":
                enable = port_behind(module, pins.get("SE", ""), blocks)
            elif kind == "segment":
                enable = port_behind(module, pins.get("scan_en", ""), blocks)
            elements.append({"kind": kind, "name": name, "cell": cell, "clock": clock, "enable": enable,
                             "polarity": inverted})
            if len(elements) > 100000:
                fail(f"{module.name} chain {index}: no end after 100000 elements")
            if kind == "flop":
                net = pins["QN"]
                inverted ^= 1
            elif kind == "lockup":
                net = pins["Q"]
            else:
                net = pins["scan_out"]
                inverted ^= segments[cell]["inverts"]
        chains.append({"index": index, "in": port, "out": ends[module.net(net)], "elements": elements,
                       "inverts": inverted})
    return chains


def edge_of(cell, kind):
    if kind == "flop":
        return "rise" if cell.startswith("SDFH") else "fall"
    return "high" if cell.startswith("DHL") else "low"


# Expand a block's segment into its cells, named through the instance
def expand(chains, blocks, segments):
    for chain in chains:
        cells = []
        for element in chain["elements"]:
            if element["kind"] != "segment":
                cells.append(element)
                continue
            segment = segments[element["cell"]]
            cells.append(element)
            for inner in segment["cells"]:
                cells.append(dict(inner, name=f"{element['name']}/{inner['name']}",
                                  clock=element["clock"] if inner["clock"] == "clk" else inner["clock"],
                                  enable=element["enable"] if inner["enable"] == "scan_en" else inner["enable"],
                                  polarity=inner["polarity"] ^ element["polarity"], inner=True))
        chain["elements"] = cells


def write(path, design, source, chains, options):
    lines = [f"# Scan chains of {design}, traced from its routed netlist",
             f"# Written by scripts/scan_description.py from {source}",
             f"design {design}"]
    for setting in options.constant:
        name, value = setting.split("=")
        lines.append(f"constant {name} {value}")
    lines.append(f"shift_enable {options.enable} 1")
    lines.append(f"shift_period {options.period}")
    lines.append(f"chains {len(chains)}")
    for chain in chains:
        length = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        lines.append(f"chain {chain['index']} in {chain['in']} out {chain['out']} length {length} "
                     f"inverts {chain['inverts']}")
        position = 0
        for element in chain["elements"]:
            kind = element["kind"]
            if kind == "segment":
                lines.append(f"segment {element['name']} {element['cell']} polarity {element['polarity']}")
                continue
            if kind == "flop":
                position += 1
                label = f"cell {position}"
            else:
                label = "lockup -"
            lines.append(f"{label} {element['clock']} {edge_of(element['cell'], kind)} {element['polarity']} "
                         f"{element['cell']} {element['name']}")
        lines.append("end")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of a routed level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="routed netlist of a block with a segment")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held through test")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--period", default="10.0")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Trace the blocks first, each as one segment
    blocks = {}
    segments = {}
    for path in options.block:
        say(f"reading block {path}")
        for module in read_netlist(path, {}).values():
            chains = trace_chains(module, {}, {})
            if len(chains) != 1:
                fail(f"block {module.name} has {len(chains)} chains, a segment needs one")
            blocks[module.name] = module
            segments[module.name] = {"cells": chains[0]["elements"], "inverts": chains[0]["inverts"]}
            say(f"block {module.name}: one segment of {len(chains[0]['elements'])} elements")

    say(f"reading {options.netlist}")
    modules = read_netlist(options.netlist, blocks)
    designs = [module for name, module in modules.items() if name not in blocks]
    if len(designs) != 1:
        fail(f"{options.netlist} holds {len(designs)} modules, expected one")
    design = designs[0]
    chains = trace_chains(design, blocks, segments)
    if not chains:
        fail(f"{design.name} has no scan_in port")
    expand(chains, blocks, segments)

    # Hold every element to the shift clocking
    problems = 0
    for chain in chains:
        for element in chain["elements"]:
            if element["kind"] in ("flop", "segment") and element["enable"] != options.enable:
                say(f"chain {chain['index']}: {element['name']} shifts on {element['enable']}, not {options.enable}")
                problems += 1
            if element["clock"] is None:
                say(f"chain {chain['index']}: {element['name']} has a clock from no port")
                problems += 1
    if problems:
        fail(f"{problems} elements without a port clock or scan enable")

    write(options.out, design.name, options.netlist, chains, options)
    for chain in chains:
        length = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        lockups = sum(1 for element in chain["elements"] if element["kind"] == "lockup")
        say(f"chain {chain['index']:2d} {chain['in']} to {chain['out']}, {length} flops, {lockups} lockup latches, "
            f"inverts {chain['inverts']}")
    say(f"wrote {options.out}")


if __name__ == "__main__":
    main()
