#!/usr/bin/env python3
# =====================================================================
# gds.py
# GDS of a routed block from its DEF and cell layouts
# =====================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--tech", default=os.path.expandvars("$PLATFORM_DIR/KLayout/asap7.lyt"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # -----------------------------------------------------------------
    # Block from the DEF
    # -----------------------------------------------------------------
    # The technology file names its LEFs relative to the DEF's folder, so
    # a DEF read from elsewhere silently loses its vias. The LEFs are
    # therefore given here by their full paths.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # -----------------------------------------------------------------
    # Cell layouts
    # -----------------------------------------------------------------
    # The DEF reader draws each cell from its LEF. Those drawings are
    # cleared and the kit's layouts are read into the same cells, which
    # stay placed as instances.
    drawn = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())

    for cell in layout.each_cell():
        if cell.name in drawn and cell.cell_index() != top.cell_index():
            cell.clear()
    for path in args.cells:
        layout.read(path)

    missing = [cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty()]
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
        return 1

    # Cells of the kit's files that the block does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"gds: {top.name} with {top.child_cells()} cell masters written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
