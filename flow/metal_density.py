# ==============================================================================
# metal_density.py  Metal density of a GDS against the kit's rules
# ==============================================================================

import argparse
import json
import os
import re
import sys

import klayout.db as db


# The kit's deck counts drawing and filler shapes and takes the slits out.
# Metal1 to Metal5 have a global rule and an 800 um window rule, the top
# metals a global rule only.
DRAWING = 0
FILLER  = 22
SLIT    = 24

LAYERS = [
    # name        GDS  global rules   limit keys        window rules       limit keys
    ("Metal1",      8, ("M1.j",  "M1.k"),  ("M1_j",  "M1_k"),  ("M1Fil.h", "M1Fil.k"), ("MFil_h", "MFil_k")),
    ("Metal2",     10, ("M2.j",  "M2.k"),  ("Mn_j",  "Mn_k"),  ("M2Fil.h", "M2Fil.k"), ("MFil_h", "MFil_k")),
    ("Metal3",     30, ("M3.j",  "M3.k"),  ("Mn_j",  "Mn_k"),  ("M3Fil.h", "M3Fil.k"), ("MFil_h", "MFil_k")),
    ("Metal4",     50, ("M4.j",  "M4.k"),  ("Mn_j",  "Mn_k"),  ("M4Fil.h", "M4Fil.k"), ("MFil_h", "MFil_k")),
    ("Metal5",     67, ("M5.j",  "M5.k"),  ("Mn_j",  "Mn_k"),  ("M5Fil.h", "M5Fil.k"), ("MFil_h", "MFil_k")),
    ("TopMetal1", 126, ("TM1.c", "TM1.d"), ("TM1_c", "TM1_d"), None,                    None),
    ("TopMetal2", 134, ("TM2.c", "TM2.d"), ("TM2_c", "TM2_d"), None,                    None),
]

PR_BOUNDARY = (189, 0)
EDGE_SEAL   = (39, 4)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Metal density of a GDS per routing layer.")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, the only top cell if left out")
    parser.add_argument("--rules", action="append",
                        help="JSON rule values, each file overriding the ones before")
    parser.add_argument("--fill-def", help="DEF whose FILLS section is added as filler shapes")
    parser.add_argument("--out", help="table file, besides standard output")
    return parser.parse_args()


def fail(message):
    print(f"metal-density: {message}")
    sys.exit(1)


# The deck takes its default values and lets the pcell library's file
# override them, so both are read in that order.
KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout")
KIT_RULES = [
    os.path.join(KIT_TECH, "tech/drc/rule_decks/sg13g2_tech_default.json"),
    os.path.join(KIT_TECH, "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"),
]


def load_rules(paths):
    rules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as file:
            rules.update(json.load(file).get("drc_rules", {}))
    needed = {"MFil_h_w"}
    for layer in LAYERS:
        needed.update(layer[3])
        if layer[5]:
            needed.update(layer[5])
    missing = sorted(needed - set(rules))
    if missing:
        fail(f"{', '.join(paths)} lack the rules {', '.join(missing)}")
    return rules


# Fill shapes of a DEF, one RECT a line in its FILLS section
def add_fill(layout, top, path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    indexes = {name: layout.layer(gds_layer, FILLER) for name, gds_layer, *_ in LAYERS}
    scale = None
    count = 0
    inside = False
    pattern = re.compile(r"-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / float(line.split()[3]) / layout.dbu
            elif line.startswith("FILLS "):
                inside = True
            elif line.startswith("END FILLS"):
                break
            elif inside:
                match = pattern.search(line)
                if not match or match.group(1) not in indexes:
                    continue
                if scale is None:
                    fail(f"{path} gives no distance units before its fill")
                left, bottom, right, top_edge = (round(int(value) * scale) for value in match.groups()[1:])
                top.shapes(indexes[match.group(1)]).insert(db.Box(left, bottom, right, top_edge))
                count += 1
    if not count:
        fail(f"{path} holds no fill on Metal1 to TopMetal2")
    return count


def layer_region(layout, top, layer, datatype, store=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if store is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec(index), store)


# Boundary as the kit's deck takes it: prBoundary, then the seal ring's
# boundary, then the extent of the layout
def chip_box(layout, top):
    for layer, datatype in (PR_BOUNDARY, EDGE_SEAL):
        region = layer_region(layout, top, layer, datatype)
        if not region.is_empty():
            return region.bbox(), f"{layer}/{datatype}"
    return top.bbox(), "extent"


# Windows of the kit's deck: a grid at half the window size from the lower
# left, and one more row and column that end on the top and right edges
def window_boxes(chip, size, step):
    def starts(low, length):
        count = max(1 + (length - size) // step, 1)
        positions = [low + k * step for k in range(count)]
        if length > size + (count - 1) * step:
            positions.append(low + length - size)
        return positions

    return [db.Box(x, y, x + size, y + size)
            for x in starts(chip.left, chip.width())
            for y in starts(chip.bottom, chip.height())]


def main():
    arguments = parse_arguments()
    rules = load_rules(arguments.rules or KIT_RULES)
    if not os.path.isfile(arguments.gds):
        fail(f"{arguments.gds} is missing")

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

    fill_count = add_fill(layout, top, arguments.fill_def) if arguments.fill_def else 0

    dbu = layout.dbu
    chip, source = chip_box(layout, top)
    chip_region = db.Region(chip)
    chip_area = chip.area() * dbu * dbu
    if chip_area <= 0:
        fail(f"{arguments.gds} has an empty outline")

    window = rules["MFil_h_w"]
    size = int(round(window / dbu))
    windows = window_boxes(chip, size, size // 2)

    # Density per layer
    # The shapes are merged in the hierarchy and flattened afterwards,
    # because a flat merge of Metal1 with the cells takes minutes.
    store = db.DeepShapeStore()
    store.threads = int(os.environ.get("DENSITY_THREADS", "4"))
    rows = []
    for name, gds_layer, global_names, global_keys, window_names, window_keys in LAYERS:
        metal = layer_region(layout, top, gds_layer, DRAWING, store)
        metal += layer_region(layout, top, gds_layer, FILLER, store)
        metal.merge()
        metal -= layer_region(layout, top, gds_layer, SLIT, store)
        metal.flatten()
        metal &= chip_region
        if metal.is_empty():
            fail(f"{arguments.gds} has no {name} shapes ({gds_layer}/{DRAWING}) in {top.name}")

        density = metal.area() * dbu * dbu / chip_area
        window_densities = [metal.area(box) / (box & chip).area() for box in windows]

        low, high = (rules[key] for key in global_keys)
        row = {
            "layer": name,
            "density": density,
            "window_min": min(window_densities),
            "window_max": max(window_densities),
            "global_rules": global_names,
            "global_limits": (low, high),
            "window_rules": window_names,
            "window_limits": tuple(rules[key] for key in window_keys) if window_keys else None,
        }
        rows.append(row)

    # Table
    lines = [
        f"metal-density: {arguments.gds}, cell {top.name}"
        + (f", with {fill_count} fill shapes of {arguments.fill_def}" if fill_count else ""),
        f"outline {chip.width() * dbu:.2f} x {chip.height() * dbu:.2f} um ({source}), "
        f"{len(windows)} windows of {window:g} x {window:g} um at a step of {window / 2:g} um",
        "",
        f"{'layer':<10} {'density':>8} {'window min':>10} {'window max':>10}   {'global rule':<24} {'window rule':<26} {'verdict'}",
    ]
    misses = 0
    for row in rows:
        low, high = row["global_limits"]
        global_text = f"{row['global_rules'][0]}/{row['global_rules'][1].split('.')[1]} {low * 100:.0f}-{high * 100:.0f}%"
        faults = []
        if not low <= row["density"] <= high:
            faults.append("global")
        if row["window_limits"]:
            window_low, window_high = row["window_limits"]
            window_text = f"{row['window_rules'][0]}/{row['window_rules'][1].split('.')[1]} {window_low * 100:.0f}-{window_high * 100:.0f}%"
            if row["window_min"] < window_low or row["window_max"] > window_high:
                faults.append("window")
        else:
            window_text = "none in the kit"
        misses += bool(faults)
        verdict = "outside " + " and ".join(faults) if faults else "within"
        lines.append(f"{row['layer']:<10} {row['density'] * 100:7.2f}% {row['window_min'] * 100:9.2f}% "
                     f"{row['window_max'] * 100:9.2f}%   {global_text:<24} {window_text:<26} {verdict}")
    lines.append("")
    lines.append(f"metal-density: {misses} of {len(rows)} layers outside the kit's limits "
                 + ("with that fill" if fill_count else "without fill"))

    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text + "\n")


if __name__ == "__main__":
    main()
