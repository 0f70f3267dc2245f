#!/usr/bin/env python3
# ==============================================================================
# fill_rules.py  Metal fill rules from the kit's filler rules
# ==============================================================================

import argparse
import json
import os
import sys

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout")
KIT_RULES = [
    os.path.join(KIT_TECH, "tech/drc/rule_decks/sg13g2_tech_default.json"),
    os.path.join(KIT_TECH, "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"),
]

# Metal1 is left without fill. Its windows meet the rule with the cells'
# own metal, and fill beside the cells would be spaced to their abstracts
# rather than to their layouts.
#
# Metal2 and Metal3 are routed densely in the logic band and need fill close
# to the wires to reach the window minimum there. Metal4 and Metal5 have room
# enough to keep the fill further from the wires.
LAYERS = [
    # name      fill to fill  fill to metal (um)
    ("Metal2",  0.60,         0.50),
    ("Metal3",  0.60,         0.50),
    ("Metal4",  1.20,         1.00),
    ("Metal5",  1.20,         1.00),
]

# Tried in this order, the long side along the layer's direction. The narrow
# shapes are the ones that reach into the gaps between routes.
SHAPES = [(5.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)]

# MFil.a1 of the kit's layout rules (1.00 um), which the kit's own filler
# uses for its small squares. The kit's JSON holds 2.0 under that name, and
# no deck checks it.
MIN_WIDTH = 1.0

FILLER_DATATYPE = 22


def fail(message):
    print(f"fill-rules: {message}", file=sys.stderr)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the density fill rules of the block from the kit's rules.")
    parser.add_argument("--rules", action="append", help="kit rule JSON, each file overriding the ones before")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def load_rules(paths):
    rules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as file:
            rules.update(json.load(file).get("drc_rules", {}))
    missing = [key for key in ("MFil_a2", "MFil_b", "MFil_c") if key not in rules]
    if missing:
        fail(f"{', '.join(paths)} lack the rules {', '.join(missing)}")
    return rules


def main():
    arguments = parse_arguments()
    paths = arguments.rules or KIT_RULES
    rules = load_rules(paths)
    max_width = float(rules["MFil_a2"])
    fill_space = float(rules["MFil_b"])
    metal_space = float(rules["MFil_c"])

    for width, height in SHAPES:
        if min(width, height) < MIN_WIDTH or max(width, height) > max_width:
            fail(f"shape {width} x {height} um is outside {MIN_WIDTH} to {max_width} um")

    layers = {}
    for name, to_fill, to_metal in LAYERS:
        if to_fill < fill_space:
            fail(f"{name}: {to_fill} um between fill shapes is below MFil.b, {fill_space} um")
        if to_metal < metal_space:
            fail(f"{name}: {to_metal} um from fill to metal is below MFil.c, {metal_space} um")
        layers[name] = {
            "name": name,
            "space_to_outline": 0,
            "non-opc": {
                "datatype": FILLER_DATATYPE,
                "width": [width for width, _ in SHAPES],
                "height": [height for _, height in SHAPES],
                "space_to_fill": to_fill,
                "space_to_non_fill": to_metal,
            },
        }

    kit_names = ", ".join(os.path.basename(path) for path in paths)
    document = {
        "generated": f"by flow/fill_rules.py from the kit's {kit_names}; do not edit",
        "layers": layers,
    }
    with open(arguments.out + ".partial", "w") as file:
        json.dump(document, file, indent=4)
        file.write("\n")
    os.replace(arguments.out + ".partial", arguments.out)
    print(f"fill-rules: {arguments.out}, {len(layers)} layers, "
          f"fill {metal_space} um or more from metal and {fill_space} um or more apart")


if __name__ == "__main__":
    main()
