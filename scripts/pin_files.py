#!/usr/bin/env python3
# Pin files of a routed level

import argparse
import re
import sys

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EDGE_ORDER = {"north": "west to east", "south": "west to east", "west": "north to south", "east": "north to south"}


def say(text):
    print(f"pin files: {text}", flush=True)


# Read the die and the signal pins from the PINS section of a DEF
def read_def(path):
    units = 1000
    die = None
    design = None
    pins = []
    with open(path) as stream:
        inside = False
        text = ""
        for line in stream:
            if not inside:
                if match := re.match(r"\s*DESIGN\s+(\S+)\s*;", line):
                    design = match.group(1)
                elif match := re.match(r"\s*UNITS DISTANCE MICRONS\s+(\d+)", line):
                    units = int(match.group(1))
                elif match := re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                    die = tuple(int(value) for value in match.groups())
                elif re.match(r"\s*PINS\s+\d+", line):
                    inside = True
                continue
            if re.match(r"\s*END PINS", line):
                break
            text += line
    if die is None or design is None:
        sys.exit(f"pin files: FAIL {path} has no DESIGN or DIEAREA")
    for entry in text.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        name = match.group(1)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not shape or not place:
            sys.exit(f"pin files: FAIL pin {name} has no shape or no placement")
        layer = shape.group(1)
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        dx, dy = ORIENT[place.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
        x = int(place.group(1)) + dx
        y = int(place.group(2)) + dy
        pins.append({"name": name, "direction": direction.group(1) if direction else "-", "layer": layer,
                     "x": x / units, "y": y / units})
    return design, tuple(value / units for value in die), pins


def edge_of(pin, die):
    x_low, y_low, x_high, y_high = die
    distances = {"west": pin["x"] - x_low, "east": x_high - pin["x"],
                 "south": pin["y"] - y_low, "north": y_high - pin["y"]}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Write the pins of each edge of a routed level in order")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for DESIGN_pins_EDGE.txt")
    options = parser.parse_args()

    design, die, pins = read_def(options.def_file)
    say(f"{design}: {len(pins)} signal pins in {options.def_file}")
    edges = {}
    for pin in pins:
        edges.setdefault(edge_of(pin, die), []).append(pin)

    # Write each edge in the order that its neighbour sees
    for edge, members in sorted(edges.items()):
        if edge in ("north", "south"):
            members.sort(key=lambda pin: pin["x"])
        else:
            members.sort(key=lambda pin: -pin["y"])
        path = f"{options.out}/{design}_pins_{edge}.txt"
        with open(path, "w") as stream:
            stream.write(f"# {edge.capitalize()} edge of {design}, {EDGE_ORDER[edge]}, from its final DEF\n")
            stream.write(f"# Written by scripts/pin_files.py from {options.def_file}\n")
            stream.write(f"# die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um\n")
            stream.write("# order pin direction layer x_um y_um\n")
            for order, pin in enumerate(members, 1):
                stream.write(f"{order} {pin['name']} {pin['direction']} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f}\n")
        say(f"{edge}: {len(members)} pins to {path}")


if __name__ == "__main__":
    main()
