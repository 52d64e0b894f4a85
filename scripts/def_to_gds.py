#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, the cells kept as instances of the kit's layouts."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[], help="cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # The DEF reader draws each cell from its LEF view. Empty those cells and
    # merge the kit's layouts into them by name.
    macros = lef_macros(args.lef[1:])
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in args.gds:
        layout.read(gds, merge)

    # Drop the kit's cells that the block does not use
    for index in list(layout.top_cells()):
        if index.cell_index() != top.cell_index():
            layout.delete_cell_rec(index.cell_index())

    missing = []
    for cell in layout.each_cell():
        if cell.name in macros and cell.name in placed and cell.is_empty():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
                missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    layout.write(args.out)
    print(f"wrote {args.out}: {len(placed)} cell types, black boxes "
          f"{sorted(name for name in placed if any(fnmatch.fnmatch(name, p) for p in args.black_box))}")


if __name__ == "__main__":
    main()
