#!/usr/bin/env python3
# =====================================================================
# ir_report.py
# Feed points and verdict of the combined IR drop analysis
# =====================================================================
#
#   sources  writes one net's feed points for the solver, from the bump
#            configuration that the top's sign-off run also reads
#   report   reads the voltage at every cell's supply pin, gives the
#            worst drop of each net over all cells, over the top's own
#            cells and over each block instance, draws a map of the
#            drop, and fails when a net exceeds the limit or when a cell
#            with power has no voltage
#   levels   splits the combined drop by level: the block alone, as
#            its own sign-off run solved it from its straps, and the
#            rest (the combined drop less the block's own, at every cell
#            of every instance, and the top's own cells as they are),
#            with a map of each
#
# Every verdict line begins with 'combined ir:' or 'FAIL:'.

import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib


def fail(text):
    print("FAIL: %s" % text)
    sys.exit(1)


# ---------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------
def sources(args):
    with open(args.toml, "rb") as source:
        config = tomllib.load(source)
    points = config.get("power", {}).get("sources", {}).get(args.net)
    if not points:
        fail("%s gives no sources for %s" % (args.toml, args.net))
    with open(args.out, "w") as out:
        for layer, x, y in points:
            out.write("%.3f, %.3f, %.3f, %.4f\n" % (x, y, args.size, args.volts))
    print("combined ir: %d feed points for %s" % (len(points), args.net))


# ---------------------------------------------------------------------
# Map
# ---------------------------------------------------------------------
def write_png(path, width, height, pixels):
    """pixels: rows of (r, g, b) from top to bottom."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(share):
    """0 (no drop) to 1 (the top of the scale) from blue through green and yellow to red."""
    if share is None:
        return (24, 24, 24)
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (30, 40, 160)), (0.35, (20, 170, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def draw(path, die, cells, limit, bin_um):
    width = max(1, int(math.ceil(die[0] / bin_um)))
    height = max(1, int(math.ceil(die[1] / bin_um)))
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in cells:
        column = min(width - 1, max(0, int(x / bin_um)))
        row = min(height - 1, max(0, int(y / bin_um)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    scale = max(1, int(1600 / width))
    pixels = []
    for row in reversed(range(height)):
        line = []
        for column in range(width):
            value = grid[row][column]
            line.extend([colour(None if value is None else value / limit)] * scale)
        pixels.extend([line] * scale)
    write_png(path, width * scale, height * scale, pixels)


# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
def read_die(def_path, units):
    with open(def_path) as source:
        for line in source:
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return ((x1 - x0) / units, (y1 - y0) / units)
    fail("%s has no DIEAREA" % def_path)


def report(args):
    names = {}
    path = os.path.join(args.dir, "names.tsv")
    if not os.path.isfile(path):
        fail("%s cannot be read" % path)
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            names[row["name"]] = row
    powered = set()
    path = os.path.join(args.dir, "power.tcl")
    with open(path) as source:
        for line in source:
            match = re.match(r"set_pdnsim_inst_power -inst (\S+) -power (\S+)", line)
            if match and float(match.group(2)) > 0:
                powered.add(match.group(1))
    die = read_die(os.path.join(args.dir, "flat.def"), args.units)

    failures = 0
    lines = []
    for net in args.nets:
        path = os.path.join(args.dir, "%s.voltage.csv" % net)
        if not os.path.isfile(path):
            fail("%s cannot be read: the solver did not finish for %s" % (path, net))
        worst = {}
        cells = []
        with open(path) as source:
            reader = csv.reader(source)
            head = next(reader, None)
            if not head or head[0] != "Instance" or head[-1] != "Voltage":
                fail("%s: unexpected header %s" % (path, head))
            for number, row in enumerate(reader, 2):
                if len(row) != len(head):
                    fail("%s:%d: %d fields" % (path, number, len(row)))
                name, volts = row[0], float(row[-1])
                drop = args.volts - volts if net in args.power_nets else volts
                share = 100.0 * drop / args.volts
                if name not in worst or share > worst[name]:
                    worst[name] = share
                cells.append((float(row[3]), float(row[4]), share))
        unsolved = sorted(powered - set(worst))
        if unsolved:
            failures += 1
            lines.append("FAIL: %s: %d cells with power have no voltage, such as %s" % (
                net, len(unsolved), names.get(unsolved[0], {}).get("hierarchical", unsolved[0])))
        by_part = {}
        for name, share in worst.items():
            row = names.get(name)
            if row is None:
                continue
            part = "top" if row["level"] in ("top", "macro") else row["hierarchical"].split("/")[0]
            if part not in by_part or share > by_part[part][0]:
                by_part[part] = (share, row["hierarchical"])
        overall = max(worst.values()) if worst else float("nan")
        for part in sorted(by_part, key=lambda key: (key != "top", key)):
            share, where = by_part[part]
            lines.append("combined ir: %s %-9s worst %.3f %% at %s" % (net, part, share, where))
        verdict = "%s worst %.3f %% of %.2f V over %d cells (at most %.2f %%)" % (
            net, overall, args.volts, len(worst), args.limit)
        if not worst or overall > args.limit:
            failures += 1
            lines.append("FAIL: " + verdict)
        else:
            lines.append("combined ir: " + verdict)
        if args.map_dir and worst:
            # Scaled to the net's worst drop, so that hot spots show at
            # any level; red is the worst cell's bin
            os.makedirs(args.map_dir, exist_ok=True)
            picture = os.path.join(args.map_dir, "combined_ir_%s.png" % net.lower())
            top_of_scale = args.map_scale or max(overall, 0.01)
            draw(picture, die, cells, top_of_scale, args.bin)
            lines.append("combined ir: %s map %s (blue 0 to red %.3f %%%s)" % (
                net, picture, top_of_scale, "" if args.map_scale else ", the worst"))
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.dir, "report.txt"), "w") as out:
        out.write(text + "\n")
    if failures:
        print("combined ir: FAIL, %d failed" % failures)
        sys.exit(1)
    print("combined ir: PASS")


# ---------------------------------------------------------------------
# Drop by level
# ---------------------------------------------------------------------
def read_voltages(path, net, volts, power_nets):
    """Worst drop (percent) and place of each instance in a voltage file."""
    if not os.path.isfile(path):
        fail("%s cannot be read" % path)
    cells = {}
    with open(path) as source:
        reader = csv.reader(source)
        head = next(reader, None)
        if not head or head[0] != "Instance" or head[-1] != "Voltage":
            fail("%s: unexpected header %s" % (path, head))
        for number, row in enumerate(reader, 2):
            if len(row) != len(head):
                fail("%s:%d: %d fields" % (path, number, len(row)))
            drop = volts - float(row[-1]) if net in power_nets else float(row[-1])
            share = 100.0 * drop / volts
            name = row[0].replace("\\", "")
            if name not in cells or share > cells[name][2]:
                cells[name] = (float(row[3]), float(row[4]), share)
    if not cells:
        fail("%s holds no cell" % path)
    return cells


def levels(args):
    names = {}
    path = os.path.join(args.dir, "names.tsv")
    if not os.path.isfile(path):
        fail("%s cannot be read" % path)
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            names[row["name"]] = row
    die = read_die(os.path.join(args.dir, "flat.def"), args.units)
    block_die = read_die(args.block_def, args.units)
    os.makedirs(args.out, exist_ok=True)

    lines = []
    misses = 0
    for net in args.nets:
        combined = read_voltages(os.path.join(args.dir, "%s.voltage.csv" % net), net, args.volts, args.power_nets)
        block = read_voltages(os.path.join(args.block_ir, "%s.voltage.csv" % net), net, args.volts, args.power_nets)
        rest_cells = []
        worst_rest = {}
        missing = 0
        for name, (x, y, share) in combined.items():
            row = names.get(name)
            if row is None:
                fail("%s: cell %s is not in names.tsv" % (net, name))
            if row["level"] == "block":
                part, local = row["hierarchical"].split("/", 1)
                if local not in block:
                    missing += 1
                    continue
                share -= block[local][2]
            else:
                part = "top"
            rest_cells.append((x, y, share))
            if part not in worst_rest or share > worst_rest[part]:
                worst_rest[part] = share
        if missing:
            fail("%s: %d block cells have no voltage in %s" % (net, missing, args.block_ir))
        block_worst = max(value[2] for value in block.values())
        rest_worst = max(worst_rest.values())
        lines.append("ir levels: %s block alone worst %.3f %% (its own sign-off solve, at most %.2f %%)"
                     % (net, block_worst, args.block_limit))
        for part in sorted(worst_rest, key=lambda key: (key != "top", key)):
            lines.append("ir levels: %s above the block %-9s worst %.3f %%" % (net, part, worst_rest[part]))
        lines.append("ir levels: %s above the block worst %.3f %% (at most %.2f %%)" % (net, rest_worst, args.above_limit))
        if block_worst > args.block_limit:
            lines.append("FAIL: %s block alone %.3f %% is over %.2f %%" % (net, block_worst, args.block_limit))
            misses += 1
        if rest_worst > args.above_limit:
            lines.append("FAIL: %s above the block %.3f %% is over %.2f %%" % (net, rest_worst, args.above_limit))
            misses += 1
        picture = os.path.join(args.out, "block_ir_%s.png" % net.lower())
        draw(picture, block_die, list(block.values()), max(block_worst, 0.01), args.bin / 2)
        lines.append("ir levels: %s map %s (blue 0 to red %.3f %%)" % (net, picture, block_worst))
        picture = os.path.join(args.out, "above_block_ir_%s.png" % net.lower())
        draw(picture, die, rest_cells, max(rest_worst, 0.01), args.bin)
        lines.append("ir levels: %s map %s (blue 0 to red %.3f %%)" % (net, picture, rest_worst))
    lines.append("ir levels: %s" % ("PASS" if misses == 0 else "FAIL"))
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.out, "levels.txt"), "w") as out:
        out.write(text + "\n")
    if misses:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    feed = commands.add_parser("sources")
    feed.add_argument("--toml", required=True)
    feed.add_argument("--net", required=True)
    feed.add_argument("--volts", type=float, required=True)
    feed.add_argument("--size", type=float, default=1.0)
    feed.add_argument("--out", required=True)
    verdict = commands.add_parser("report")
    verdict.add_argument("--dir", required=True)
    verdict.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    verdict.add_argument("--power-nets", nargs="+", default=["VDD"])
    verdict.add_argument("--volts", type=float, required=True)
    verdict.add_argument("--limit", type=float, required=True, help="percent of the supply")
    verdict.add_argument("--units", type=int, default=1000)
    verdict.add_argument("--map-dir")
    verdict.add_argument("--bin", type=float, default=2.0, help="map cell in um")
    verdict.add_argument("--map-scale", type=float, help="drop in percent shown red; the worst by default")
    split = commands.add_parser("levels")
    split.add_argument("--dir", required=True, help="output folder of the combined analysis")
    split.add_argument("--block-ir", required=True, help="folder of the block's own NET.voltage.csv")
    split.add_argument("--block-def", required=True, help="the block's layout, for its outline")
    split.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    split.add_argument("--power-nets", nargs="+", default=["VDD"])
    split.add_argument("--volts", type=float, required=True)
    split.add_argument("--units", type=int, default=1000)
    split.add_argument("--bin", type=float, default=2.0, help="map cell in um")
    split.add_argument("--block-limit", type=float, required=True, help="share of the block alone, percent")
    split.add_argument("--above-limit", type=float, required=True, help="share above the block, percent")
    split.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "sources":
        sources(args)
    elif args.command == "levels":
        levels(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
