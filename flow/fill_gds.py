#!/usr/bin/env python3
# ==============================================================================
# fill_gds.py  Fill shapes of a DEF added to its GDS
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"fill-gds: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Add the FILLS section of a DEF to the GDS streamed from it "
                                     "without that section, in a cell of its own.")
    parser.add_argument("--gds", required=True, help="GDS of the DEF without its fill")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the FILLS section")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", dest="map_file", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# GDS layer and datatype of the FILL purpose of each layer
def fill_layers(path):
    layers = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 4 and fields[1] == "FILL":
                layers[fields[0]] = (int(fields[2]), int(fields[3]))
    if not layers:
        fail(f"{path} maps no FILL purpose")
    return layers


def read_fills(path):
    pattern = re.compile(r"-\s+LAYER\s+(\S+)(?:\s+\+\s+\S+(?:\s+\d+)?)*\s+RECT\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
    units = None
    fills = []
    declared = None
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("FILLS "):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith("END FILLS"):
                break
            elif inside and line.strip():
                match = pattern.search(line)
                if not match:
                    fail(f"cannot read line '{line.strip()}' of the FILLS section of {path}")
                fills.append((match.group(1), *(int(value) for value in match.groups()[1:])))
    if units is None:
        fail(f"{path} gives no distance units")
    if declared is None:
        fail(f"{path} has no FILLS section")
    if len(fills) != declared:
        fail(f"{path} declares {declared} fill shapes and holds {len(fills)}")
    return units, fills


def main():
    arguments = parse_arguments()
    for path in (arguments.gds, arguments.def_file, arguments.map_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    layers = fill_layers(arguments.map_file)
    units, fills = read_fills(arguments.def_file)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top}")
    name = f"{arguments.top}_metal_fill"
    if layout.cell(name) is not None:
        fail(f"{arguments.gds} holds fill already, in cell {name}")
    scale = 1.0 / units / layout.dbu

    cell = layout.create_cell(name)
    counts = {}
    for layer_name, left, bottom, right, top_edge in fills:
        if layer_name not in layers:
            fail(f"{arguments.map_file} maps no fill of {layer_name}")
        index = layout.layer(*layers[layer_name])
        cell.shapes(index).insert(db.Box(*(round(value * scale) for value in (left, bottom, right, top_edge))))
        counts[layer_name] = counts.get(layer_name, 0) + 1
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.out + ".partial", options)
    os.replace(arguments.out + ".partial", arguments.out)
    print(f"fill-gds: {arguments.out}, " + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
