#!/usr/bin/env python3
# ==============================================================================
# region_report.py  Cell area by unit and floorplan region
# ==============================================================================

"""Cell area of a placed DEF by unit and by floorplan region.

Registers carry their unit in their name. Every other cell is given the
unit of the nearest register through the netlist, with nets of more than
--fanout pins left out, so that clocks, resets and the scan enable do not
join the units. Regions follow from the macro columns: the logic band below
them, the channels and gaps between the macros of each column, the spine
between the columns and the strips beside them. Free area is the row area
inside each region. The nets that join the band to the area above it are
counted too, since only the spine carries them across on the vertical
layers."""

import argparse
import collections
import re
import sys

UNIT_DEPTH = {"u_tables": 2}
NOT_COUNTED = re.compile(r"^(sg13g2_fill|sg13g2_decap|sg13g2_antennanp)")


def fail(message):
    sys.exit(f"region_report: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(path):
    """Yield (section, statement text) for the sections that are read."""
    section = None
    text = []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            match = re.match(r"^(COMPONENTS|NETS|ROW|DIEAREA|UNITS)\b", stripped)
            if not match:
                continue
            if match.group(1) in ("COMPONENTS", "NETS"):
                section = match.group(1)
                continue
            yield match.group(1), stripped
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(text)
            text = []


def unit_of(name):
    if "." not in name:
        return None
    parts = name.split(".")
    depth = UNIT_DEPTH.get(parts[0], 1)
    if len(parts) <= depth:
        return None
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--fanout", type=int, default=64)
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    scale = None
    cells = {}
    rows = []
    nets = []
    for section, text in statements(args.def_path):
        if section == "UNITS":
            scale = float(text.split()[3])
        elif section == "ROW":
            words = text.split()
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            rows.append((x / scale, y / scale, count * step / scale))
        elif section == "COMPONENTS":
            match = re.match(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                fail(f"unparsed component: {text[:80]}")
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master not in sizes:
                fail(f"no LEF size for {master}")
            cells[name] = (master, float(match.group(3)) / scale, float(match.group(4)) / scale)
        elif section == "NETS":
            pins = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
            nets.append([inst.replace("\\", "") for inst, pin in pins if inst != "PIN"])
    if scale is None or not cells or not rows:
        fail(f"{args.def_path} has no units, components or rows")

    # Regions
    macros = sorted((x, y, x + sizes[m][0], y + sizes[m][1]) for n, (m, x, y) in cells.items()
                    if sizes[m][1] > 50)
    if len(macros) != 9:
        fail(f"expected 9 macros, found {len(macros)}")
    middle = (min(m[0] for m in macros) + max(m[2] for m in macros)) / 2
    columns = {
        "west": [m for m in macros if m[2] < middle],
        "east": [m for m in macros if m[0] > middle],
    }
    spans = {side: (min(m[0] for m in ms), max(m[2] for m in ms), min(m[1] for m in ms))
             for side, ms in columns.items()}
    band_top = min(span[2] for span in spans.values()) - args.halo

    def region(x, y):
        for side, (left, right, bottom) in spans.items():
            if left <= x < right:
                return side + " channels" if y >= bottom - args.halo else "band"
        if y < band_top:
            return "band"
        if spans["west"][1] <= x < spans["east"][0]:
            return "spine"
        return "strips"

    free = collections.Counter()
    row_height = 3.78
    for x, y, length in rows:
        step = 0.48 * 64
        position = x
        while position < x + length:
            piece = min(step, x + length - position)
            free[region(position + piece / 2, y + row_height / 2)] += piece * row_height
            position += piece

    # Units by netlist distance from the registers
    labels = {name: unit_of(name) for name in cells if unit_of(name)}
    neighbours = collections.defaultdict(list)
    for members in nets:
        if 2 <= len(members) <= args.fanout:
            for member in members:
                neighbours[member].append(members)
    frontier = list(labels)
    while frontier:
        following = []
        for name in frontier:
            for members in neighbours[name]:
                for other in members:
                    if other not in labels and other in cells:
                        labels[other] = labels[name]
                        following.append(other)
        frontier = following

    # Sums
    area = collections.Counter()
    for name, (master, x, y) in cells.items():
        if NOT_COUNTED.match(master) or sizes[master][1] > 50:
            continue
        width, height = sizes[master]
        place = region(x + width / 2, y + height / 2)
        unit = labels.get(name) or ("spare" if name.startswith("spare_") else "other")
        area[(unit, place)] += width * height

    places = ["band", "west channels", "spine", "east channels", "strips"]
    units = sorted({unit for unit, _ in area}, key=lambda unit: -sum(area[(unit, p)] for p in places))
    lines = [f"Cell area by unit and region (um2), {args.def_path}", ""]
    lines.append(f"{'unit':<24}" + "".join(f"{p:>15}" for p in places) + f"{'total':>12}")
    for unit in units:
        values = [area[(unit, p)] for p in places]
        lines.append(f"{unit:<24}" + "".join(f"{v:15.0f}" for v in values) + f"{sum(values):12.0f}")
    totals = [sum(area[(u, p)] for u in units) for p in places]
    lines.append(f"{'cells':<24}" + "".join(f"{v:15.0f}" for v in totals) + f"{sum(totals):12.0f}")
    lines.append(f"{'free rows':<24}" + "".join(f"{free[p]:15.0f}" for p in places) + f"{sum(free.values()):12.0f}")
    lines.append(f"{'density %':<24}" + "".join(
        f"{100 * t / free[p]:15.1f}" if free[p] else f"{'-':>15}" for t, p in zip(totals, places)))
    crossing = 0
    for members in nets:
        if not 2 <= len(members) <= args.fanout:
            continue
        sides = {cells[m][2] + sizes[cells[m][0]][1] / 2 >= band_top for m in members if m in cells}
        crossing += len(sides) == 2
    lines.append("")
    lines.append(f"Nets of at most {args.fanout} pins between the band and the area above it: {crossing}")
    lines.append(f"Band below y {band_top:.2f} um; columns at x {spans['west'][0]:.2f}-{spans['west'][1]:.2f} "
                 f"and {spans['east'][0]:.2f}-{spans['east'][1]:.2f} um")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        open(args.out, "w").write(report)


if __name__ == "__main__":
    main()
