#!/usr/bin/env python3
# ==============================================================================
# density_windows.py  Metal density of every window of the kit's rule
# ==============================================================================

import argparse
import json
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_density import DRAWING, FILLER, KIT_RULES, LAYERS, SLIT, chip_box, window_boxes  # noqa: E402


def fail(message):
    print(f"density-windows: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Density of Metal1 to Metal5 in every window of the kit's "
                                     "window rule, failing on a window outside its limits.")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, the only top cell if left out")
    parser.add_argument("--rules", action="append",
                        help="JSON rule values, each file overriding the ones before")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="table of every window, besides the summary on standard output")
    return parser.parse_args()


def load_rules(paths):
    rules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as file:
            rules.update(json.load(file).get("drc_rules", {}))
    for key in ("MFil_h_w", "MFil_h", "MFil_k"):
        if key not in rules:
            fail(f"{', '.join(paths)} lack the rule {key}")
    return rules


# ------------------------------------------------------------------------------
# Window areas
# ------------------------------------------------------------------------------

class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


# Every window is a block of whole tiles, a quarter of the window step wide,
# which keeps each tile's merge small. The windows that the deck adds on the
# top and right edges are off that grid, so one tiling is run for each offset
# of the window origins.
def window_areas(layout, top, layers, chip, windows, size, step, threads):
    dbu = layout.dbu
    tile = step // 4 if step % 4 == 0 else step
    span = size // tile
    offsets = sorted({((box.left - chip.left) % tile, (box.bottom - chip.bottom) % tile) for box in windows})
    chip_region = db.Region(chip)
    tiles = {}
    for offset_x, offset_y in offsets:
        processor = db.TilingProcessor()
        processor.threads = threads
        processor.dbu = dbu
        processor.tile_size(tile * dbu, tile * dbu)
        processor.tile_origin((chip.left + offset_x) * dbu, (chip.bottom + offset_y) * dbu)
        processor.tiles(-(-(chip.width() - offset_x) // tile), -(-(chip.height() - offset_y) // tile))

        # The processor keeps no reference to its inputs, so they are held here
        inputs = [chip_region]
        processor.input("chip", chip_region)
        receivers = {}
        for name, gds_layer in layers:
            for kind, datatype in (("drawing", DRAWING), ("filler", FILLER), ("slit", SLIT)):
                index = layout.find_layer(gds_layer, datatype)
                if index is None:
                    index = layout.layer(gds_layer, datatype)
                inputs.append(top.begin_shapes_rec(index))
                processor.input(f"{name}_{kind}", inputs[-1])
            receivers[name] = Areas()
            processor.output(f"{name}_area", receivers[name])
            processor.queue(f"var metal = ({name}_drawing + {name}_filler).merged - {name}_slit; "
                            f"_output({name}_area, (metal & _tile & chip).area)")
        processor.execute("window densities")
        for name, receiver in receivers.items():
            tiles[(offset_x, offset_y, name)] = receiver.values

    areas = {}
    for box in windows:
        offset_x = (box.left - chip.left) % tile
        offset_y = (box.bottom - chip.bottom) % tile
        column = (box.left - chip.left - offset_x) // tile
        row = (box.bottom - chip.bottom - offset_y) // tile
        for name, _ in layers:
            values = tiles[(offset_x, offset_y, name)]
            cells = [(column + dx, row + dy) for dx in range(span) for dy in range(span)]
            missing = [cell for cell in cells if cell not in values]
            if missing:
                fail(f"no area for tile {missing[0]} of {name}")
            areas[(box.left, box.bottom, name)] = sum(values[cell] for cell in cells)
    return areas


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    rules = load_rules(arguments.rules or KIT_RULES)
    if not os.path.isfile(arguments.gds):
        fail(f"{arguments.gds} is missing")
    start = time.time()

    layout = db.Layout()
    layout.read(arguments.gds)
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"{arguments.gds} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{arguments.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]

    dbu = layout.dbu
    chip, source = chip_box(layout, top)
    if chip.empty() or chip.area() <= 0:
        fail(f"{arguments.gds} has an empty outline")
    window = float(rules["MFil_h_w"])
    size = int(round(window / dbu))
    step = size // 2
    windows = window_boxes(chip, size, step)
    low, high = float(rules["MFil_h"]), float(rules["MFil_k"])

    layers = [(name, gds_layer) for name, gds_layer, _, _, window_rules, _ in LAYERS if window_rules]
    for name, gds_layer in layers:
        index = layout.find_layer(gds_layer, DRAWING)
        if index is None or top.bbox_per_layer(index).empty():
            fail(f"{arguments.gds} has no {name} shapes ({gds_layer}/{DRAWING}) in {top.name}")
    areas = window_areas(layout, top, layers, chip, windows, size, step, arguments.threads)

    # Table of every window
    rows = []
    for name, _ in layers:
        for box in windows:
            window_area = (box & chip).area()
            density = areas[(box.left, box.bottom, name)] / window_area
            verdict = "short" if density < low else "over" if density > high else "pass"
            rows.append((name, box.left * dbu, box.bottom * dbu, density, verdict))
    table = [f"{'layer':<8} {'x (um)':>9} {'y (um)':>9} {'density':>8}  verdict"]
    table += [f"{name:<8} {x:9.2f} {y:9.2f} {density * 100:7.2f}%  {verdict}" for name, x, y, density, verdict in rows]
    if arguments.out:
        with open(arguments.out + ".partial", "w") as file:
            file.write("\n".join(table) + "\n")
        os.replace(arguments.out + ".partial", arguments.out)

    # Summary by layer
    lines = [
        f"density-windows: {arguments.gds}, cell {top.name}",
        f"outline {chip.width() * dbu:.2f} x {chip.height() * dbu:.2f} um ({source}), {len(windows)} windows of "
        f"{window:g} um at a step of {window / 2:g} um, limits {low * 100:g} to {high * 100:g}%",
        "",
        f"{'layer':<8} {'lowest':>8} {'at x, y (um)':>20} {'highest':>8} {'short':>6} {'over':>5}",
    ]
    faults = 0
    for name, _ in layers:
        own = [row for row in rows if row[0] == name]
        lowest = min(own, key=lambda row: row[3])
        highest = max(own, key=lambda row: row[3])
        short = [row for row in own if row[4] == "short"]
        over = [row for row in own if row[4] == "over"]
        faults += len(short) + len(over)
        lines.append(f"{name:<8} {lowest[3] * 100:7.2f}% {lowest[1]:9.2f}, {lowest[2]:8.2f} "
                     f"{highest[3] * 100:7.2f}% {len(short):6d} {len(over):5d}")
    lines.append("")
    for name, x, y, density, verdict in rows:
        if verdict != "pass":
            limit = low if verdict == "short" else high
            lines.append(f"density-windows: {verdict} {name} window at {x:.2f}, {y:.2f} um, "
                         f"{density * 100:.2f}% against {limit * 100:g}%")
    lines.append(f"density-windows: {faults} of {len(rows)} windows outside the limits, "
                 f"{time.time() - start:.0f} s")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
