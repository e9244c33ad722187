#!/usr/bin/env python3
# Abstract of a level against its final DEF

import argparse
import re
import sys

# Point transforms of the DEF orientations (R0, R90, R180, R270 and their mirrors)
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
DEF_SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def say(text):
    print(f"check abstract: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# Read the die and the shapes of every pin from a DEF, in database units from the die's lower-left corner
def read_def(path):
    units = None
    die = None
    design = None
    text = ""
    with open(path) as stream:
        inside = False
        for line in stream:
            if not inside:
                if match := re.match(r"\s*DESIGN\s+(\S+)\s*;", line):
                    design = match.group(1)
                elif match := re.match(r"\s*UNITS DISTANCE MICRONS\s+(\d+)", line):
                    units = int(match.group(1))
                elif match := re.match(r"\s*DIEAREA\s+(.*);", line):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
                    if len(points) != 2:
                        stop(f"{path}: the die is not a rectangle")
                    die = box(*(int(value) for point in points for value in point))
                elif re.match(r"\s*PINS\s+\d+", line):
                    inside = True
                continue
            if re.match(r"\s*END PINS", line):
                break
            text += line
    if units is None or die is None or design is None:
        stop(f"{path} has no UNITS, DIEAREA or DESIGN")
    if not text:
        stop(f"{path} has no PINS section")

    pins = {}
    for entry in text.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            if entry.strip():
                stop(f"{path}: unparsed pin entry {entry.strip()[:60]}")
            continue
        name = match.group(1)
        if re.search(r"\+\s+(POLYGON|VIA)\b", entry):
            stop(f"{path}: pin {name} has a polygon or via, which this check does not read")
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        parts = re.split(r"\+\s+PORT\b", entry)
        shapes = set()
        for port in parts[1:] or parts:
            found = DEF_SHAPE.findall(port)
            if len(found) != len(re.findall(r"\+\s+LAYER\b", port)):
                stop(f"{path}: unparsed shape of pin {name}")
            if not found:
                continue
            place = DEF_PLACE.search(port)
            if not place:
                stop(f"{path}: pin {name} has a shape but no placement")
            if place.group(3) not in ORIENT:
                stop(f"{path}: pin {name} has the unknown orientation {place.group(3)}")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            turn = ORIENT[place.group(3)]
            for layer, *corners in found:
                x1, y1, x2, y2 = (int(value) for value in corners)
                (a, b), (c, d) = turn(x1, y1), turn(x2, y2)
                shapes.add((layer, box(a + origin_x - die[0], b + origin_y - die[1],
                                       c + origin_x - die[0], d + origin_y - die[1])))
        if not shapes:
            stop(f"{path}: pin {name} has no shape")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return design, units, (die[2] - die[0], die[3] - die[1]), pins


# Read the size and the pin shapes of the one macro in a LEF, in the DEF's database units
def read_lef(path, units):
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    obstruction = False

    def to_units(value):
        return round(float(value) * units)

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if macro is None:
                if key == "MACRO":
                    macro = words[1]
                continue
            if obstruction:
                obstruction = key != "END"
                continue
            if pin is None:
                if key == "SIZE":
                    size = (to_units(words[1]), to_units(words[3]))
                elif key == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin = words[1]
                    pins[pin] = {"use": "SIGNAL", "shapes": set()}
                elif key == "OBS":
                    obstruction = True
                elif key == "END" and words[1:2] == [macro]:
                    break
                continue
            if key == "USE":
                pins[pin]["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = words[1:words.index(";")]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    stop(f"{path} line {number}: unparsed rectangle of pin {pin}")
                x1, y1, x2, y2 = (float(value) for value in values)
                pins[pin]["shapes"].add((layer, box(to_units(x1 + origin[0]), to_units(y1 + origin[1]),
                                                    to_units(x2 + origin[0]), to_units(y2 + origin[1]))))
            elif key in ("POLYGON", "VIA"):
                stop(f"{path} line {number}: pin {pin} has a {key.lower()}, which this check does not read")
            elif key == "END" and words[1:2] == [pin]:
                layer = None
                pin = None
    if macro is None or size is None:
        stop(f"{path} has no MACRO with a SIZE")
    return macro, size, pins


def shape_text(shape, units):
    layer, (x1, y1, x2, y2) = shape
    return f"{layer} ({x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} {y2 / units:.3f})"


def inside(shape, shapes):
    layer, (x1, y1, x2, y2) = shape
    return any(other == layer and a <= x1 and b <= y1 and c >= x2 and d >= y2 for other, (a, b, c, d) in shapes)


def main():
    parser = argparse.ArgumentParser(description="Hold a level's LEF abstract to the die and pins of its final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    options = parser.parse_args()

    design, units, die, def_pins = read_def(options.def_file)
    macro, size, lef_pins = read_lef(options.lef, units)
    say(f"{macro}: {size[0] / units:.3f} x {size[1] / units:.3f} um, {len(lef_pins)} pins in {options.lef}")
    say(f"{design}: die {die[0] / units:.3f} x {die[1] / units:.3f} um, {len(def_pins)} pins in {options.def_file}")
    findings = 0

    def finding(text):
        nonlocal findings
        findings += 1
        say(f"FAIL {text}")

    # Compare the outline
    if macro != design:
        finding(f"the LEF describes {macro}, the DEF {design}")
    if size != die:
        finding(f"size {size[0] / units:.3f} x {size[1] / units:.3f} um in the LEF, "
                f"die {die[0] / units:.3f} x {die[1] / units:.3f} um in the DEF")

    # Compare the pin names
    for missing, present, where in ((def_pins, lef_pins, "LEF"), (lef_pins, def_pins, "DEF")):
        extra = sorted(set(present) - set(missing))
        if extra:
            finding(f"{len(extra)} pins only in the {where}, such as {', '.join(extra[:5])}")

    # Compare the shapes of each pin
    # A signal pin must have exactly the DEF's shapes. The abstract writer extends and adds power pin
    # shapes, so every DEF shape of a power pin need only lie inside one of the LEF's on the same layer.
    signal = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes = lef_pins[name]["shapes"]
        def_shapes = def_pins[name]["shapes"]
        if def_pins[name]["use"] in ("POWER", "GROUND"):
            outside = [shape for shape in sorted(def_shapes) if not inside(shape, lef_shapes)]
            if outside:
                finding(f"power pin {name}: {len(outside)} of {len(def_shapes)} DEF shapes lie outside the LEF's, "
                        f"such as {shape_text(outside[0], units)}")
            continue
        signal += 1
        if lef_shapes != def_shapes:
            lef_only = sorted(lef_shapes - def_shapes)
            def_only = sorted(def_shapes - lef_shapes)
            finding(f"pin {name} at {shape_text(lef_only[0], units) if lef_only else 'no other shape'} in the LEF, "
                    f"at {shape_text(def_only[0], units) if def_only else 'no other shape'} in the DEF")

    if findings:
        say(f"FAIL, {findings} finding{'s' if findings > 1 else ''}")
        sys.exit(1)
    say(f"PASS, outline and {len(def_pins)} pins agree, {signal} signal pins shape for shape")


if __name__ == "__main__":
    main()
