# ==============================================================================
# gds_merge.py  Final DEF streamed to GDS with cell layouts
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a DEF and merge the cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--map", dest="map_file", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # LEF and map paths are made absolute, because KLayout takes relative
    # ones from the DEF's folder and would drop the vias with a warning only.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.abspath(arguments.map_file)
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {arguments.top} in {arguments.def_file}")

    # The cells come from the DEF as LEF outlines. They are emptied and the
    # kit's layouts are read into them by name.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    empty = sorted(name for name in placed
                   if not name.startswith("VIA_") and layout.cell(name).is_empty())
    if empty:
        sys.exit("gds_merge: no layout for " + ", ".join(empty))

    # Only the tree below the top is written, without the kit's spare cells
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    result.write(arguments.out + ".partial", save_options)
    os.replace(arguments.out + ".partial", arguments.out)

    print(f"gds_merge: {arguments.out}, {len(placed)} masters, top {arguments.top}")


if __name__ == "__main__":
    main()
