#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Cells take their layout from the GDS files alone; a cell missing from
    # them stays an empty cell, checked below.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        sys.exit(f"merge_gds: the DEF gave {len(tops)} top cells")
    top = layout.cell(tops[0])

    # cell layouts
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"merge_gds: {path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
        layout.read(path, cell_options)

    # unused library cells
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    # A cell that no GDS file holds is left as a ghost by the DEF reader. Only
    # those named by --allow-empty may stay, written as empty cells.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = [layout.cell(index) for index in top.called_cells()]
    empty, missing = [], []
    for cell in used:
        if not cell.is_ghost_cell():
            continue
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")

    layout.write(args.output)
    instances = sum(1 for _ in top.each_inst())
    print(f"merge_gds: {args.output}: top {top.name}, {instances} instances, {len(used)} cells used"
          + (f", empty: {', '.join(sorted(empty))}" if empty else ""))


if __name__ == "__main__":
    main()
