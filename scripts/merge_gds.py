"""GDS of the routed block: the DEF's wires and pins with the cells' and macros' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF to GDS layer map")
    parser.add_argument("--allow-empty", default="", help="pattern of cell names that may have no shapes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.map] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: {path} not found")

    # LEF paths are given absolute, so that no via or macro depends on the folder of
    # the DEF, and every macro takes its layout from the GDS files, never its LEF view.
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.map_file = os.path.abspath(args.map)
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    # Every cell placed in the block must carry shapes of its own or below it.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = {}
    for instance in top.each_inst():
        name = instance.cell.name
        used[name] = used.get(name, 0) + 1
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.bbox().empty() and not (allowed and allowed.fullmatch(name)):
            empty.append(name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} placed cells have no layout: {', '.join(empty[:20])}")

    vias = sum(count for name, count in used.items() if name.startswith("VIA"))
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0:
        sys.exit("merge_gds: the top cell holds no wires")

    # Dates in the library and structure records would change the checksum of every
    # rebuild, so they are written as zero.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    box = top.dbbox()
    print(f"merge_gds: {args.out}: top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, "
          f"{sum(used.values())} instances of {len(used)} cells, {vias} via instances, {shapes} shapes in the top cell")


if __name__ == "__main__":
    main()
