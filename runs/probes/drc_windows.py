#!/usr/bin/env python3
# =====================================================================
# drc_windows.py
# Which 10 um windows the sign-off DRC runs have drawn, and their union
# =====================================================================
#
# The sign-off command runs the kit's DRC deck on a draw of windows of
# the die, which is cut into equal windows of at most 10 um, writing each window as drc/windowN.gds in its run folder.
# This script reads the bounding box of every window of each run named,
# places it on the 10 um grid of the die, and prints the count of each
# run and of their union against the die's windows. It fails when a run
# folder holds no window, when a window cannot be read, or when a
# two windows of one run fall on one place of the grid. Used for release 1.0
# (runs/release_1_0.rst, section 7). Needs the klayout Python module.
#
#   drc_windows.py --die-um WIDTH HEIGHT RUN [RUN ...]

import argparse
import glob
import math
import multiprocessing
import os
import sys

import klayout.db as kdb

PITCH_UM = 10.0
SMALL_UM = 2.0


def window_cell(path, pitch_x, pitch_y):
    """Grid place of one window. The window file holds, whole, every
    shape that reaches into the window widened by a margin, so each
    shape's right edge lies at or right of the widened window's left
    edge, and its left edge at or left of the widened window's right
    edge. Over the shapes of at most 2 um (long straps and rails, and
    the die's outline, reach far past the window), the least right edge
    and the greatest left edge bound the window on each axis, and its
    place is the one whose centre lies nearest to their midpoint."""
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    limit = int(round(SMALL_UM / layout.dbu))
    least_right = least_top = None
    most_left = most_bottom = None
    for index in layout.layer_indexes():
        region = kdb.Region(tops[0].begin_shapes_rec(index))
        for polygon in region.with_bbox_max(0, limit + 1, False).each():
            box = polygon.bbox()
            least_right = box.right if least_right is None else min(least_right, box.right)
            least_top = box.top if least_top is None else min(least_top, box.top)
            most_left = box.left if most_left is None else max(most_left, box.left)
            most_bottom = box.bottom if most_bottom is None else max(most_bottom, box.bottom)
    if least_right is None:
        raise ValueError(f"{path}: no shape of at most {SMALL_UM} um")
    x = (least_right + most_left) / 2 * layout.dbu
    y = (least_top + most_bottom) / 2 * layout.dbu
    return math.floor(x / pitch_x), math.floor(y / pitch_y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-um", nargs=2, type=float, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    columns = math.ceil(args.die_um[0] / PITCH_UM)
    rows = math.ceil(args.die_um[1] / PITCH_UM)
    total = columns * rows
    # The die is cut into equal windows of at most 10 um
    pitch_x = args.die_um[0] / columns
    pitch_y = args.die_um[1] / rows
    union = set()
    status = 0
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            print(f"drc windows: FAIL, no window in {run}")
            status = 1
            continue
        try:
            with multiprocessing.Pool(args.jobs) as pool:
                cells = set(pool.starmap(window_cell, [(path, pitch_x, pitch_y) for path in paths]))
        except (OSError, RuntimeError, ValueError) as error:
            print(f"drc windows: FAIL, {error}")
            status = 1
            continue
        if len(cells) != len(paths):
            print(f"drc windows: FAIL, {run}: {len(paths)} windows on {len(cells)} grid places")
            status = 1
        union |= cells
        print(f"drc windows: {run}: {len(cells)} of {total}")
    print(f"drc windows: union {len(union)} of {total} ({100.0 * len(union) / total:.1f}%)")
    return status


if __name__ == "__main__":
    sys.exit(main())
