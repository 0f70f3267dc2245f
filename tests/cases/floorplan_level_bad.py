# ==============================================================================
# floorplan_level_bad.py  Floorplan and placement that miss the level's targets
# ==============================================================================

"""From the block's floorplan and global placement DEFs, write a floorplan
with a fifth of its cells twice, which starts over the level's utilization,
and a global placement with every cell above the band moved down into the
band, which starts the band over its density."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*- )(\S+)( \S+ .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$")
HEADER = re.compile(r"^COMPONENTS (\d+) ;$")


def read(path):
    return open(path).read().split("\n")


def components(lines):
    start = next(i for i, line in enumerate(lines) if HEADER.match(line))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan DEF of the block")
    parser.add_argument("--global-place", dest="global_place", required=True, help="global placement DEF")
    parser.add_argument("--out-floorplan", dest="out_floorplan", required=True)
    parser.add_argument("--out-global", dest="out_global", required=True)
    args = parser.parse_args()

    # Floorplan with a fifth of the cells twice
    lines = read(args.floorplan)
    start, end = components(lines)
    entries = lines[start + 1:end]
    extra = []
    for index, line in enumerate(entries):
        match = re.match(r"^(\s*- )(\S+)( .*)$", line)
        if match and index % 5 == 0 and "RM_IHPSG13" not in line:
            extra.append(f"{match.group(1)}{match.group(2)}_twice{match.group(3)}")
    if not extra:
        sys.exit("floorplan_level_bad: no component entries in " + args.floorplan)
    count = int(HEADER.match(lines[start]).group(1)) + len(extra)
    lines = lines[:start] + [f"COMPONENTS {count} ;"] + entries + extra + lines[end:]
    open(args.out_floorplan, "w").write("\n".join(lines))

    # Every placed cell above the band, down to the band's top rows. The band
    # ends a 10 um halo below the lowest macro.
    lines = read(args.global_place)
    start, end = components(lines)
    macro_ys = [int(m.group(2)) for m in (re.search(r"RM_IHPSG13\S* \+ \S+ \( (-?\d+) (-?\d+) \)", line)
                                          for line in lines[start + 1:end]) if m]
    if len(macro_ys) != 9:
        sys.exit(f"floorplan_level_bad: {len(macro_ys)} macros in {args.global_place}")
    band_top = min(macro_ys) - 10000
    moved = 0
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index])
        if not match or "RM_IHPSG13" in lines[index]:
            continue
        y = int(match.group(5))
        if y >= band_top:
            y = band_top - 1000 - (y - band_top) % (200 * 1000)
            lines[index] = f"{match.group(1)}{match.group(2)}{match.group(3)}{match.group(4)} {y}{match.group(6)}"
            moved += 1
    if not moved:
        sys.exit("floorplan_level_bad: no placed cell above the band in " + args.global_place)
    open(args.out_global, "w").write("\n".join(lines))
    print(f"floorplan_level_bad: {len(extra)} cells doubled, {moved} cells moved into the band")


if __name__ == "__main__":
    main()
