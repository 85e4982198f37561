#!/usr/bin/env python3
# =====================================================================
# gds.py
# GDS of the routed top with its hardened blocks
# =====================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def copy_shapes(source_layout, source_cell, target_layout, target_cell):
    for layer in source_layout.layer_indexes():
        info = source_layout.get_info(layer)
        target_cell.shapes(target_layout.layer(info)).insert(source_cell.shapes(layer))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--tech", default=os.path.expandvars("$PLATFORM_DIR/KLayout/asap7.lyt"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # -----------------------------------------------------------------
    # Top from the DEF
    # -----------------------------------------------------------------
    # The LEFs are given by their full paths, because the technology file
    # names them relative to the DEF's folder and a DEF read from elsewhere
    # silently loses its vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every cell drawn from a LEF is emptied. Via cells keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # -----------------------------------------------------------------
    # Standard cells
    # -----------------------------------------------------------------
    # The kit's layouts are flat, so each is copied shape by shape into
    # the cell of the same name.
    kit = {}
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            kit[cell.name] = (library, cell)

    def kit_cell(name):
        library, cell = kit[name]
        target = layout.cell(name) if layout.has_cell(name) else layout.create_cell(name)
        if target.is_empty():
            copy_shapes(library, cell, layout, target)
        return target

    for cell in list(layout.each_cell()):
        if cell.name in kit and cell.cell_index() != top.cell_index():
            kit_cell(cell.name)

    # -----------------------------------------------------------------
    # Hardened blocks
    # -----------------------------------------------------------------
    # A block's own shapes go into its cell, and its instances are placed
    # again on the kit's cells by name. A via cell that the top lacks is
    # copied in, and one that the top draws otherwise is copied in under
    # the block's prefix.
    for path in args.blocks:
        source = db.Layout()
        source.read(path)
        block = source.top_cell()
        if not layout.has_cell(block.name):
            print(f"gds: the top places no {block.name}")
            return 1
        target_block = layout.cell(block.name)
        copy_shapes(source, block, layout, target_block)

        mapped = {}
        for instance in block.each_inst():
            child = instance.cell
            if child.cell_index() not in mapped:
                if child.name in kit:
                    target = kit_cell(child.name)
                elif not layout.has_cell(child.name):
                    target = layout.create_cell(child.name)
                    copy_shapes(source, child, layout, target)
                elif layout.cell(child.name).bbox() == child.bbox():
                    target = layout.cell(child.name)
                else:
                    target = layout.create_cell(f"{block.name}_{child.name}")
                    copy_shapes(source, child, layout, target)
                mapped[child.cell_index()] = target.cell_index()
            array = instance.cell_inst.dup()
            array.cell_index = mapped[child.cell_index()]
            target_block.insert(array)
        print(f"gds: {block.name} from {path}, {len(mapped)} cells")

    # -----------------------------------------------------------------
    # Cells without a layout
    # -----------------------------------------------------------------
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty()]
    kept = [name for name in empty if allowed and allowed.fullmatch(name)]
    missing = sorted(set(empty) - set(kept))
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
        return 1
    for name in kept:
        print(f"gds: {name} has no layout in the kit and stays empty")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"gds: {top.name} with {top.child_cells()} cell masters written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
