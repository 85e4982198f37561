#!/usr/bin/env python3
# =====================================================================
# top_spots.py
# Regions where the drop above the tile peaks
# =====================================================================

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "lib"))
from ir_report import colour, read_voltages, write_png  # noqa: E402


def fail(text):
    print("FAIL: %s" % text)
    sys.exit(1)


def read_def_boxes(path, block):
    """Die size and the box of each instance of the block (um)."""
    units, die, size, placed = None, None, None, []
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r"\s*- (\S+) %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % re.escape(block), line)
            if match:
                placed.append((match.group(1), int(match.group(2)), int(match.group(3))))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        fail("%s has no units or die" % path)
    return units, [value / units for value in die], [(name, x / units, y / units) for name, x, y in placed]


# ---------------------------------------------------------------------
# Share above the tile
# ---------------------------------------------------------------------
def above_tile(args, net):
    """Cells of every instance: instance, x, y, share above, tile's own share."""
    names = {}
    with open(os.path.join(args.combined, "names.tsv")) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            names[row["name"]] = row
    combined = read_voltages(os.path.join(args.combined, "%s.voltage.csv" % net), net, args.volts, ["VDD"])
    alone = read_voltages(os.path.join(args.block_ir, "%s.voltage.csv" % net), net, args.volts, ["VDD"])
    cells, missing = [], 0
    for name, (x, y, share) in combined.items():
        row = names.get(name)
        if row is None or row["level"] != "block":
            continue
        instance, local = row["hierarchical"].split("/", 1)
        if local not in alone:
            missing += 1
            continue
        cells.append((instance, x, y, share - alone[local][2], alone[local][2]))
    if missing:
        fail("%s: %d tile cells have no voltage in %s" % (net, missing, args.block_ir))
    if not cells:
        fail("%s: no tile cell in %s" % (net, args.combined))
    return cells, max(value[2] for value in alone.values())


# Cells closer than the group distance join one region
def group(points, distance):
    points = sorted(points)
    regions = []
    for x, y, share, hot in points:
        for region in regions:
            if (x >= region[0] - distance and x <= region[2] + distance and
                    y >= region[1] - distance and y <= region[3] + distance):
                region[0], region[1] = min(region[0], x), min(region[1], y)
                region[2], region[3] = max(region[2], x), max(region[3], y)
                region[4] += 1
                region[5] = max(region[5], share)
                region[6] += hot
                break
        else:
            regions.append([x, y, x, y, 1, share, hot])
    merged = True
    while merged:
        merged = False
        for i in range(len(regions)):
            for j in range(i + 1, len(regions)):
                a, b = regions[i], regions[j]
                if (a[0] - distance <= b[2] and b[0] - distance <= a[2] and
                        a[1] - distance <= b[3] and b[1] - distance <= a[3]):
                    regions[i] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]),
                                  a[4] + b[4], max(a[5], b[5]), a[6] + b[6]]
                    del regions[j]
                    merged = True
                    break
            if merged:
                break
    return regions


# ---------------------------------------------------------------------
# Map of the tile array
# ---------------------------------------------------------------------
def draw(path, cells, boxes, tile_size, scale, bin_um):
    x0 = min(box[1] for box in boxes)
    y0 = min(box[2] for box in boxes)
    x1 = max(box[1] for box in boxes) + tile_size[0]
    y1 = max(box[2] for box in boxes) + tile_size[1]
    width = int((x1 - x0) / bin_um) + 1
    height = int((y1 - y0) / bin_um) + 1
    grid = [[None] * width for _ in range(height)]
    for _, x, y, share, _ in cells:
        column = min(width - 1, max(0, int((x - x0) / bin_um)))
        row = min(height - 1, max(0, int((y - y0) / bin_um)))
        if grid[row][column] is None or share > grid[row][column]:
            grid[row][column] = share
    zoom = max(1, int(1600 / width))
    pixels = []
    for row in reversed(range(height)):
        line = []
        for column in range(width):
            value = grid[row][column]
            line.extend([colour(None if value is None else value / scale)] * zoom)
        pixels.extend([line] * zoom)
    write_png(path, width * zoom, height * zoom, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--combined", required=True, help="output folder of the combined analysis")
    parser.add_argument("--block-ir", required=True, help="folder of the tile's own NET.voltage.csv")
    parser.add_argument("--top-def", required=True, help="the top's layout, for the tile instances")
    parser.add_argument("--block-def", required=True, help="the tile's layout, for its outline")
    parser.add_argument("--block", default="tfo_tile")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--fraction", type=float, default=0.7,
                        help="share of each rail's worst drop above the tile that marks a region")
    parser.add_argument("--tile-hot", type=float, default=0.8,
                        help="share of the tile's own worst drop that marks its hot cells")
    parser.add_argument("--group", type=float, default=3.0, help="cells this close (um) join one region")
    parser.add_argument("--min-cells", type=int, default=10, help="smaller groups are left out")
    parser.add_argument("--out", help="region table")
    parser.add_argument("--map-dir")
    parser.add_argument("--map-name", default="ir_above_tile")
    parser.add_argument("--map-scale", type=float, help="drop in percent shown red; each rail's worst by default")
    parser.add_argument("--bin", type=float, default=1.0, help="map cell in um")
    args = parser.parse_args()

    for path in (args.combined, args.block_ir):
        if not os.path.isdir(path):
            fail("%s is no folder" % path)
    _, _, boxes = read_def_boxes(args.top_def, args.block)
    _, block_die, _ = read_def_boxes(args.block_def, args.block)
    tile_size = (block_die[2] - block_die[0], block_die[3] - block_die[1])
    if len(boxes) != 8:
        fail("%s places %d instances of %s" % (args.top_def, len(boxes), args.block))

    rows = []
    for net in args.nets:
        cells, tile_worst = above_tile(args, net)
        worst = {}
        for instance, x, y, share, own in cells:
            if instance not in worst or share > worst[instance]:
                worst[instance] = share
        peak = max(worst.values())
        for instance in sorted(worst):
            print("top spots: %s above the tile %-9s worst %.3f %%" % (net, instance, worst[instance]))
        threshold = args.fraction * peak
        hot_share = args.tile_hot * tile_worst
        count = 0
        for instance in sorted(worst):
            points = [(x, y, share, 1 if own >= hot_share else 0)
                      for name, x, y, share, own in cells if name == instance and share >= threshold]
            for region in group(points, args.group):
                if region[4] < args.min_cells:
                    continue
                rows.append((net, instance) + tuple(region))
                count += 1
        print("top spots: %s threshold %.3f %% (%.2f of the worst %.3f %%), %d regions; tile's own hot cells at %.3f %% and above"
              % (net, threshold, args.fraction, peak, count, hot_share))
        if args.map_dir:
            os.makedirs(args.map_dir, exist_ok=True)
            scale = args.map_scale or peak
            path = os.path.join(args.map_dir, "%s_%s.png" % (args.map_name, net.lower()))
            draw(path, cells, boxes, tile_size, scale, args.bin)
            print("top spots: %s map %s (blue 0 to red %.3f %%)" % (net, path, scale))

    if args.out:
        with open(args.out, "w") as out:
            out.write("# regions where the drop above the tile is at or above %.2f of its rail's worst\n" % args.fraction)
            out.write("net\tinstance\tx0_um\ty0_um\tx1_um\ty1_um\tcells\tworst_pct\ttile_hot_cells\n")
            for net, instance, x0, y0, x1, y1, cells, share, hot in rows:
                out.write("%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%.4f\t%d\n" % (net, instance, x0, y0, x1, y1, cells, share, hot))
        print("top spots: %d regions in %s" % (len(rows), args.out))


if __name__ == "__main__":
    main()
