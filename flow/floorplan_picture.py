# Floorplan picture of the top

import re
import sys

import pya

DBU = 0.001
STRAP_LAYERS = ("M8", "M9")
SKIPPED_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FONT = "DejaVu Sans"
STRAP_ALPHA = 100

# Fill, frame, KLayout dither pattern (0 solid, 1 hollow) and frame width of each layer
STYLES = {
    "die": ("#f2f2f2", "#333333", 0, 2),
    "cells": ("#8fa9c4", "#8fa9c4", 0, 0),
    "regfiles": ("#1f8a70", "#0d4d3d", 0, 1),
    "banks": ("#e8912d", "#8c4f0d", 0, 1),
    "m8": ("#15a336", "#15a336", 0, 0),
    "m9": ("#9b30c8", "#9b30c8", 0, 0),
    "pins": ("#c0392b", "#c0392b", 0, 0),
    "spans": ("#222222", "#222222", 0, 0),
}


def stop(text):
    print(f"floorplan picture: FAIL {text}", flush=True)
    sys.exit(1)


def say(text):
    print(f"floorplan picture: {text}", flush=True)


# Read the size and class of every LEF macro
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            kind = re.search(r"CLASS\s+(\w+)", found.group(2))
            if size:
                masters[found.group(1)] = (float(size.group(1)), float(size.group(2)),
                                           kind.group(1) if kind else "CORE")
    if not masters:
        stop("no macro in the LEF files")
    say(f"{len(masters)} LEF macros read")
    return masters


# Read die, placed instances, signal pins and the M8 and M9 straps of a DEF
def read_def(path, masters):
    units = None
    die = None
    instances = []
    pins = []
    straps = []
    section = None
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2:
                section = None
                statement = []
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if section == "NETS":
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                master = words[2]
                if master not in masters:
                    stop(f"{words[1]} is a {master}, which no LEF gives")
                if "(" not in words:
                    stop(f"{words[1]} is not placed")
                at = words.index("(")
                instances.append((words[1], master, int(words[at + 1]), int(words[at + 2]), words[at + 4]))
            elif section == "PINS" and "SIGNAL" in words:
                layer = words[words.index("LAYER") + 1]
                for key in ("FIXED", "PLACED"):
                    if key in words:
                        at = words.index(key)
                        pins.append((words[1], layer, int(words[at + 2]), int(words[at + 3])))
            elif section == "SPECIALNETS":
                for at, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED") and words[at + 1] in STRAP_LAYERS:
                        width = int(words[at + 2])
                        points = []
                        index = at + 3
                        while index < len(words) and words[index] not in ("NEW", ";"):
                            if words[index] == "(":
                                points.append((words[index + 1], words[index + 2]))
                                index += 4
                            else:
                                index += 1
                        if width > 0 and len(points) == 2:
                            (x0, y0), (x1, y1) = points
                            x1 = x0 if x1 == "*" else x1
                            y1 = y0 if y1 == "*" else y1
                            straps.append((words[at + 1], width, int(x0), int(y0), int(x1), int(y1)))
    if units is None or die is None:
        stop(f"{path} has no UNITS or DIEAREA")
    for name, items in (("instances", instances), ("signal pins", pins), ("M8 or M9 straps", straps)):
        if not items:
            stop(f"{path} has no {name}")
    say(f"{len(instances)} instances, {len(pins)} signal pins, {len(straps)} straps")
    return units, die, instances, pins, straps


def main():
    lefs = LEF_FILES.split()
    masters = read_lefs(lefs)
    units, die, instances, pins, straps = read_def(DEF_FILE, masters)
    scale = 1.0 / (units * DBU)

    # Convert DEF units, and distances in um, to the drawing's units
    def placed(value):
        return int(round(value * scale))

    def micron(value):
        return int(round(value / DBU))

    layout = pya.Layout()
    layout.dbu = DBU
    top = layout.create_cell("floorplan")
    names = list(STYLES)
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

    labels = []

    # Queue text for the painter, at a place in drawing units, in pixels high, anchored left, centre or right
    def text(string, x, y, size, anchor="left", colour="#222222", bold=False):
        labels.append((string, x, y, size, anchor, colour, bold))

    # Draw the die, the cells and the macros
    die_box = [placed(value) for value in die]
    box("die", *die_box)
    counts = {"cells": 0, "banks": 0, "regfiles": 0}
    for name, master, x, y, orient in instances:
        width, height, kind = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = placed(x), placed(y)
        x1, y1 = x0 + micron(width), y0 + micron(height)
        if kind == "BLOCK":
            layer = "banks" if master == "rse_bank" else "regfiles"
            box(layer, x0, y0, x1, y1)
            counts[layer] += 1
            number = re.search(r"(\d+)\D*$", name)
            if layer == "banks":
                text(f"bank {number.group(1) if number else name}", (x0 + x1) // 2, (y0 + y1) // 2, 26,
                     "centre", "#ffffff", True)
        elif not SKIPPED_CELLS.match(master):
            box("cells", x0, y0, x1, y1)
            counts["cells"] += 1
    say(f"{counts['cells']} cells, {counts['banks']} banks, {counts['regfiles']} other macros drawn")

    # Keep the M8 and M9 straps for the painter, which lays them over the cells half transparent
    strap_boxes = []
    for layer, width, x0, y0, x1, y1 in straps:
        half = placed(width) // 2
        strap_boxes.append((layer.lower(), min(placed(x0), placed(x1)) - half, min(placed(y0), placed(y1)) - half,
                            max(placed(x0), placed(x1)) + half, max(placed(y0), placed(y1)) + half))

    # Draw each signal pin as a tick outside its edge
    tick = micron(2.5)
    half_tick = micron(0.08)
    spans = {}
    for name, layer, x, y in pins:
        x, y = placed(x), placed(y)
        if y >= die_box[3] - micron(0.5):
            edge = "north"
            box("pins", x - half_tick, die_box[3], x + half_tick, die_box[3] + tick)
        elif y <= die_box[1] + micron(0.5):
            edge = "south"
            box("pins", x - half_tick, die_box[1] - tick, x + half_tick, die_box[1])
        elif x <= die_box[0] + micron(0.5):
            edge = "west"
            box("pins", die_box[0] - tick, y - half_tick, die_box[0], y + half_tick)
        else:
            edge = "east"
            box("pins", die_box[2], y - half_tick, die_box[2] + tick, y + half_tick)
        entry = spans.setdefault(edge, {"low": None, "high": None, "count": 0, "layers": set()})
        along = y if edge in ("west", "east") else x
        entry["low"] = along if entry["low"] is None else min(entry["low"], along)
        entry["high"] = along if entry["high"] is None else max(entry["high"], along)
        entry["count"] += 1
        entry["layers"].add(layer)

    # Bracket and label each edge's span
    line = micron(0.3)
    reach = micron(3.8)
    titles = {"north": "Working-file port", "south": "L2 channel", "west": "West edge", "east": "East edge"}
    for edge, entry in spans.items():
        low, high = entry["low"], entry["high"]
        label = f"{titles[edge]}: {entry['count']} pins on {' and '.join(sorted(entry['layers']))}"
        if edge in ("north", "south"):
            outer = die_box[3] + reach if edge == "north" else die_box[1] - reach
            inner = die_box[3] if edge == "north" else die_box[1]
            box("spans", low - line, min(inner, outer), low, max(inner, outer))
            box("spans", high, min(inner, outer), high + line, max(inner, outer))
            box("spans", low - line, outer - line // 2, high + line, outer + line // 2)
            text_y = outer + micron(5) if edge == "north" else outer - micron(5)
            text(label, (low + high) // 2, text_y, 30, "centre")
            text(f"{low * DBU:.1f}", low - micron(1.5), outer, 26, "right", "#555555")
            text(f"{high * DBU:.1f} um", high + micron(1.5), outer, 26, "left", "#555555")
        else:
            outer = die_box[0] - reach
            box("spans", outer, low - line, die_box[0], low)
            box("spans", outer, high, die_box[0], high + line)
            box("spans", outer - line // 2, low - line, outer + line // 2, high + line)
            text(label, die_box[0] - reach, die_box[3] + reach + micron(5), 26, "left")
    text(CAPTION, die_box[2], die_box[3] + reach + micron(5), 26, "right", "#555555")

    # Colour the layers
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name in names:
        fill, frame, pattern, width = STYLES[name]
        node = pya.LayerPropertiesNode()
        node.source = f"{names.index(name) + 1}/0@1"
        node.name = name
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # Render the shapes with margins for the labels and the legend
    left = die_box[0] - reach - micron(2)
    right = die_box[2] + micron(2)
    bottom = die_box[1] - reach - micron(22)
    top_edge = die_box[3] + reach + micron(9)
    extent = pya.DBox(left * DBU, bottom * DBU, right * DBU, top_edge * DBU)
    pixels = WIDTH / extent.width()
    height = int(round(extent.height() * pixels))
    image = view.get_image_with_options(WIDTH, height, 0, 2, 0, extent, False)

    def pixel(x, y):
        return (x * DBU - extent.left) * pixels, (extent.top - y * DBU) * pixels

    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    # Lay the straps over the cells and macros, M8 first
    for layer in ("m8", "m9"):
        colour = pya.QColor(STYLES[layer][0])
        colour.setAlpha(STRAP_ALPHA)
        for name, x0, y0, x1, y1 in strap_boxes:
            if name != layer:
                continue
            left_pixel, top_pixel = pixel(x0, y1)
            right_pixel, bottom_pixel = pixel(x1, y0)
            painter.fillRect(pya.QRectF(left_pixel, top_pixel, right_pixel - left_pixel, bottom_pixel - top_pixel), colour)

    # Write the labels

    def write(string, x, y, size, anchor="left", colour="#222222", bold=False):
        font = pya.QFont(FONT, 10)
        font.setPixelSize(size)
        font.setBold(bold)
        painter.setFont(font)
        painter.setPen(pya.QColor(colour))
        metrics = pya.QFontMetrics(font)
        width = metrics.horizontalAdvance(string) if hasattr(metrics, "horizontalAdvance") else metrics.width(string)
        px, py = pixel(x, y)
        px -= {"left": 0, "centre": width / 2, "right": width}[anchor]
        painter.drawText(int(round(px)), int(round(py + metrics.ascent() / 2 - metrics.descent() / 2)), string)
        return width

    for item in labels:
        write(*item)

    # Draw the legend under the die
    legend_y = die_box[1] - reach - micron(16)
    x_pixel, y_pixel = pixel(die_box[0], legend_y)
    swatch = 26
    entries = [("banks", "bank (rse_bank)"), ("regfiles", "checkpoint macro"), ("cells", "standard cells"),
               ("m8", "M8 strap"), ("m9", "M9 strap"), ("pins", "signal pin")]
    for layer, label in entries:
        fill, frame, pattern, width = STYLES[layer]
        colour = pya.QColor(fill)
        if layer in ("m8", "m9"):
            colour.setAlpha(STRAP_ALPHA)
        painter.fillRect(pya.QRectF(x_pixel, y_pixel - swatch / 2, swatch, swatch), colour)
        x_pixel += swatch + 8
        x_pixel += write(label, (x_pixel / pixels + extent.left) / DBU, legend_y, 26) + 34

    painter.end()

    if not image.save(OUT_FILE):
        stop(f"cannot write {OUT_FILE}")
    say(f"wrote {OUT_FILE}, {WIDTH} x {height} pixels")


for setting in ("def_file", "lef_files", "out_file", "width", "caption"):
    if setting not in globals():
        stop(f"no {setting} given (klayout -rd {setting}=...)")
DEF_FILE = def_file
LEF_FILES = lef_files
OUT_FILE = out_file
WIDTH = int(width)
CAPTION = caption
main()
