#!/usr/bin/env python3
# =====================================================================
# tile_spots.py
# Hot spots of the tile's own IR drop
# =====================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "lib"))
from hot_spots import clusters, fail, read_drops  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Hot spots of the tile's own IR drop")
    parser.add_argument("--ir", required=True, help="folder with the tile's NET.voltage.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--power-nets", nargs="+", default=["VDD"])
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--fraction", type=float, default=0.8, help="share of each net's worst drop")
    parser.add_argument("--distance", type=float, default=3.0, help="cluster link distance in um")
    parser.add_argument("--out", required=True, help="hot-spot table")
    args = parser.parse_args()

    if not 0.0 < args.fraction <= 1.0:
        fail("fraction %.3f is outside (0, 1]" % args.fraction)

    # -----------------------------------------------------------------
    # Cells at or above the threshold, grouped by place
    # -----------------------------------------------------------------
    # Fill and decap draw no current but sit on the same rails, so they
    # mark the rail's drop between the cells that do, as in the
    # combined hot spots.
    spots = []
    lines = []
    for net in args.nets:
        path = os.path.join(args.ir, "%s.voltage.csv" % net)
        drops = read_drops(path, net, args.volts, args.power_nets)
        worst = max(share for _, _, share in drops.values())
        if worst <= 0.0:
            fail("%s shows no drop" % path)
        threshold = args.fraction * worst
        hot = [(name, x, y, share) for name, (x, y, share) in drops.items() if share >= threshold]
        groups = clusters(hot, args.distance)
        for group in groups:
            worst_cell = max(group, key=lambda cell: cell[3])
            spots.append({"net": net, "cells": len(group), "worst": worst_cell[3], "worst_cell": worst_cell[0],
                          "box": (min(c[1] for c in group), min(c[2] for c in group),
                                  max(c[1] for c in group), max(c[2] for c in group))})
        lines.append("tile spots: %s threshold %.4f %% (%.2f of the worst %.4f %%), %d cells in %d hot spots"
                     % (net, threshold, args.fraction, worst, len(hot), len(groups)))

    spots.sort(key=lambda spot: -spot["worst"])

    # -----------------------------------------------------------------
    # Table
    # -----------------------------------------------------------------
    # The tile's own coordinates go in the local columns, which the
    # strap ECO reads, as in the combined table.
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\t".join(["rank", "net", "instance", "cells", "worst_pct", "worst_cell",
                             "local_x0_um", "local_y0_um", "local_x1_um", "local_y1_um"]) + "\n")
        for rank, spot in enumerate(spots, 1):
            out.write("\t".join([str(rank), spot["net"], "tile", str(spot["cells"]), "%.4f" % spot["worst"],
                                 spot["worst_cell"]] + ["%.3f" % value for value in spot["box"]]) + "\n")
    lines.append("tile spots: table %s" % args.out)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
