# ==============================================================================
# pins_beside_macro.py  Placed DEF with west pins beside a macro
# ==============================================================================

"""Copy a placed DEF with every west pin (s_axis_ingress_*) moved north by a
given distance, so that the pins stand beside the west column's lowest
macro."""

import argparse
import re
import sys

PIN = re.compile(r"^(\s*- )(\S+)( \+ NET .*)$")
PLACED = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="path", required=True, help="placed DEF of the block")
    parser.add_argument("--north", type=float, required=True, help="distance in microns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.path).read().split("\n")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", "\n".join(lines), re.M).group(1))
    in_pins = False
    current = None
    moved = 0
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        if not in_pins:
            continue
        match = PIN.match(line)
        if match:
            current = match.group(2)
        match = PLACED.match(line)
        if match and current and current.startswith("s_axis_ingress_"):
            y = int(match.group(3)) + round(arguments.north * units)
            lines[index] = f"{match.group(1)}{match.group(2)} {y}{match.group(4)}"
            moved += 1
    if moved == 0:
        sys.exit("pins_beside_macro: no west pin found")
    open(arguments.out, "w").write("\n".join(lines))
    print(f"pins_beside_macro: {moved} west pins moved {arguments.north} um north")


main()
