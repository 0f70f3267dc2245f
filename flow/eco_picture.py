#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py  Picture of a metal-only change around its nets
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--nets", required=True, help="file with one touched net a line")
parser.add_argument("--spares", required=True, help="list of used spares, spare name in field 2")
parser.add_argument("--out", required=True)
parser.add_argument("--margin", type=float, default=30.0)
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Cell sizes and the DEF
# ------------------------------------------------------------------------------

sizes = {}
for lef in arguments.lef:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

text = open(arguments.def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

touched = [line.strip() for line in open(arguments.nets) if line.strip()]
used = [line.split()[1] for line in open(arguments.spares) if line.strip() and not line.startswith("#")]
if not touched or not used:
    sys.exit("eco-picture: no touched net or no used spare")

nets_section = text[text.index("\nNETS "):text.index("END NETS")]
segments = {}
pins = {}
for block in nets_section.split("\n    - ")[1:]:
    name = block.split(None, 1)[0]
    if name not in touched:
        continue
    pins[name] = re.findall(r"\( (\S+) \S+ \)", block.split("+", 1)[0])
    found = []
    for layer, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (Metal\d) \( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\*|-?\d+) (\*|-?\d+)", block):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        found.append((layer, int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))
    segments[name] = found
missing = [name for name in touched if name not in segments]
if missing:
    sys.exit(f"eco-picture: nets not in the DEF: {' '.join(missing)}")

components = {}
section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
    components[name] = (master, int(x) / scale, int(y) / scale)

# ------------------------------------------------------------------------------
# Window
# ------------------------------------------------------------------------------

points = [(x, y) for found in segments.values() for (_, x, y, _, _) in found]
points += [(x, y) for found in segments.values() for (_, _, _, x, y) in found]
for name in used:
    points.append(components[name][1:])
low_x = min(x for x, _ in points) - arguments.margin
low_y = min(y for _, y in points) - arguments.margin
high_x = max(x for x, _ in points) + arguments.margin
high_y = max(y for _, y in points) + arguments.margin

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("change")
layers = {
    "cells": layout.layer(1, 0),
    "pins": layout.layer(2, 0),
    "spares": layout.layer(3, 0),
    "Metal1": layout.layer(11, 0),
    "Metal2": layout.layer(12, 0),
    "Metal3": layout.layer(13, 0),
    "Metal4": layout.layer(14, 0),
    "Metal5": layout.layer(15, 0),
}
wire_width = 1.5

for name, (master, x, y) in components.items():
    if master not in sizes or not (low_x - 20 < x < high_x and low_y - 20 < y < high_y):
        continue
    width, height = sizes[master]
    box = db.DBox(x, y, x + width, y + height)
    if name in used:
        box = box.enlarged(4.0, 4.0)
    top.shapes(layers["spares" if name in used else "cells"]).insert(box)

for name, found in segments.items():
    for layer, x1, y1, x2, y2 in found:
        half = wire_width / 2
        box = db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        top.shapes(layers[layer]).insert(box)
    for instance in pins[name]:
        if instance in components:
            master, x, y = components[instance]
            width, height = sizes.get(master, (1.0, 1.0))
            top.shapes(layers["pins"]).insert(db.DBox(x, y, x + width, y + height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.cellview(index).cell = top
styles = {
    "cells": ("#dcdcdc", 1), "pins": ("#202020", 1), "spares": ("#d00000", 1),
    "Metal1": ("#7f7f7f", 1), "Metal2": ("#1f77b4", 1), "Metal3": ("#2ca02c", 1),
    "Metal4": ("#ff7f0e", 1), "Metal5": ("#9467bd", 1),
}
for key, (color, _) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if key.startswith("Metal") or key == "spares" else 1
    properties.width = 2 if key in ("pins", "spares") else 1
    properties.name = key
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(low_x, low_y, high_x, high_y))
view.save_image(arguments.out, 900, int(900 * (high_y - low_y) / (high_x - low_x)))
print(f"eco-picture: {arguments.out}, window ({low_x:.0f} {low_y:.0f}) to ({high_x:.0f} {high_y:.0f}) um")
