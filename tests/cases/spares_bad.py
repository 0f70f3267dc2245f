# ==============================================================================
# spares_bad.py  Placed DEF with a stitched spare and a stray flop
# ==============================================================================

import argparse
import re
import sys

SPARE_FLOP = "spare_2_3_flop"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
STRAY_FLOP = "u_counters.stray_q"
STRAY_MASTER = "sg13g2_dfrbpq_1"
STRAY_OFFSET = 20000
PORTS = ("scan_in[0]", "scan_out[0]")
MACRO_PREFIX = "RM_IHPSG13_"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Cut a placed DEF down to its macros and spare cells, "
                                     "and stitch one spare flop into chain 0 beside a stray plain flop.")
    parser.add_argument("--def", dest="source", required=True, help="placed DEF with spare cells")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def sections(lines):
    """Entries of each section, an entry being its lines up to the closing semicolon."""
    found = {}
    name = None
    entry = []
    for line in lines:
        match = re.match(r"^(COMPONENTS|PINS|BLOCKAGES|NETS) \d+ ;", line)
        if match:
            name = match.group(1)
            found[name] = []
            continue
        if name and line.startswith("END " + name):
            name = None
            continue
        if name:
            entry.append(line)
            if line.rstrip().endswith(";"):
                found[name].append(entry)
                entry = []
    return found


def entry_name(entry):
    return entry[0].split()[1]


def main():
    arguments = parse_arguments()
    with open(arguments.source) as file:
        lines = file.read().splitlines()

    header = []
    for line in lines:
        if line.startswith("DIEAREA"):
            header.append(line)
            break
        header.append(line)

    # The lowest and highest rows give the core outline
    rows = [line for line in lines if line.startswith("ROW ")]
    row_y = [int(line.split()[4]) for line in rows]
    rows = [line for line, y in zip(rows, row_y) if y in (min(row_y), max(row_y))]

    found = sections(lines)

    # Macros and every spare cell, the chosen spare flop made a scan flop
    components = []
    spare_flop = None
    for entry in found["COMPONENTS"]:
        fields = entry[0].split()
        if fields[2].startswith(MACRO_PREFIX) or fields[1].startswith("spare_"):
            if fields[1] == SPARE_FLOP:
                entry = [entry[0].replace(fields[2], SCAN_FLOP, 1)] + entry[1:]
                spare_flop = entry
            components.append(entry)
    if spare_flop is None:
        sys.exit(f"spares_bad: {SPARE_FLOP} is not in {arguments.source}")
    place = re.search(r"\( (\d+) (\d+) \) (\S+) ;", spare_flop[-1])
    x, y, orient = int(place.group(1)) + STRAY_OFFSET, int(place.group(2)), place.group(3)
    components.append([f"    - {STRAY_FLOP} {STRAY_MASTER} + PLACED ( {x} {y} ) {orient} ;"])

    pins = [entry for entry in found["PINS"] if entry_name(entry) in PORTS]
    if len(pins) != len(PORTS):
        sys.exit(f"spares_bad: {arguments.source} lacks one of {', '.join(PORTS)}")
    pin_nets = {entry_name(entry): re.search(r"\+ NET (\S+)", entry[0]).group(1) for entry in pins}

    # Spare tie nets as they are, and chain 0 through the spare flop alone
    nets = [entry for entry in found["NETS"] if entry_name(entry).startswith("spare_")]
    nets.append([f"    - {pin_nets[PORTS[0]]} ( PIN {PORTS[0]} ) ( {SPARE_FLOP} SCD ) + USE SIGNAL ;"])
    nets.append([f"    - {pin_nets[PORTS[1]]} ( {SPARE_FLOP} Q ) ( PIN {PORTS[1]} ) + USE SIGNAL ;"])

    with open(arguments.out, "w") as out:
        out.write("# " + "=" * 78 + "\n")
        out.write("# spares_bad.def  Spare flop stitched into a chain, stray plain flop\n")
        out.write("# " + "=" * 78 + "\n#\n")
        out.write("# Generated from a placed DEF of the block (BUILD/layout/detail_place.def),\n")
        out.write("# do not edit:\n#\n")
        out.write("#   python3 tests/cases/spares_bad.py --def DEF --out tests/cases/spares_bad.def\n#\n")
        out.write("# Only the macros, blockages, spare cells and chain 0 are kept.\n")
        out.write(f"# {SPARE_FLOP} is a scan flop between {PORTS[0]} and {PORTS[1]},\n")
        out.write(f"# and {STRAY_FLOP} is a plain flop without the spare prefix.\n\n")
        out.write("\n".join(header + rows) + "\n\n")
        for name, entries in (("COMPONENTS", components), ("PINS", pins),
                              ("BLOCKAGES", found.get("BLOCKAGES", [])), ("NETS", nets)):
            out.write(f"{name} {len(entries)} ;\n")
            for entry in entries:
                out.write("\n".join(entry) + "\n")
            out.write(f"END {name}\n\n")
        out.write("END DESIGN\n")


if __name__ == "__main__":
    main()
