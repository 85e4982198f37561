#!/usr/bin/env python3
# =====================================================================
# hot_spots.py
# Hot spots of the combined IR drop
# =====================================================================

import argparse
import csv
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict


def fail(text):
    print("FAIL: %s" % text)
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail("%s cannot be read" % path)
    return path


# ---------------------------------------------------------------------
# Classes by instance name
# ---------------------------------------------------------------------
# Lane registers hold accumulator_q for the quadrature half, so lanes
# and rotators are matched before the tile's own input registers.
CLASSES = [
    ("clock", r"(^|/)(clkbuf|clkload|cts)|u_clock_gate|clock_enable"),
    ("repair", r"(^|/)(rebuffer|hold|input|output|split|wire|load_slew|max_length|remap)\d+$"),
    ("fill", r"(^|/)(FILLER|TAP|PHY_EDGE|DECAP)"),
    ("rotator", r"g_rotator"),
    ("lane", r"g_lane|u_lane"),
    ("chip delay", r"u_chip_delay"),
    ("magnitude", r"u_magnitude"),
    ("ranker", r"u_ranker"),
    ("output registers", r"(^|/)(rt_peak|rt_res|result_|peak_)[^./]*$"),
    ("input registers", r"(^|/)[^./]*_q(\[\d+\])?\$[^/]*$"),
    ("tile control", r"u_ctrl"),
    ("unnamed", r"(^|/)_\d+_$"),
]
PASS_THROUGH = ("repair", "unnamed")


def classify(name):
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return "other"


# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------
def read_names(path):
    names = {}
    with open(readable(path)) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if reader.fieldnames != ["name", "hierarchical", "cell", "level"]:
            fail("%s: unexpected header %s" % (path, reader.fieldnames))
        for row in reader:
            names[row["name"]] = (row["hierarchical"], row["level"])
    return names


def read_drops(path, net, volts, power_nets):
    drops = {}
    with open(readable(path)) as source:
        reader = csv.reader(source)
        head = next(reader, None)
        if not head or head[0] != "Instance" or head[-1] != "Voltage":
            fail("%s: unexpected header %s" % (path, head))
        for number, row in enumerate(reader, 2):
            if len(row) != len(head):
                fail("%s:%d: %d fields" % (path, number, len(row)))
            try:
                x, y, value = float(row[3]), float(row[4]), float(row[-1])
            except ValueError:
                fail("%s:%d: not a number" % (path, number))
            drop = volts - value if net in power_nets else value
            share = 100.0 * drop / volts
            if row[0] not in drops or share > drops[row[0]][2]:
                drops[row[0]] = (x, y, share)
    if not drops:
        fail("%s holds no cell" % path)
    return drops


def read_bumps(path, nets):
    """Groups each net's feed points into bumps, by pad."""
    with open(readable(path), "rb") as source:
        try:
            config = tomllib.load(source)
        except tomllib.TOMLDecodeError as error:
            fail("%s: %s" % (path, error))
    bumps = {}
    for net in nets:
        points = config.get("power", {}).get("sources", {}).get(net)
        if not points:
            fail("%s gives no feed points for %s" % (path, net))
        groups = []
        for _, x, y in points:
            for group in groups:
                if any(abs(x - gx) <= 12.0 and abs(y - gy) <= 12.0 for gx, gy in group):
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        bumps[net] = [((min(p[0] for p in g) + max(p[0] for p in g)) / 2,
                       (min(p[1] for p in g) + max(p[1] for p in g)) / 2) for g in groups]
    return bumps


def read_placements(top_def, block):
    """Instance origins and orientations of the block in the top, in um."""
    placements = {}
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(block))
    with open(readable(top_def)) as source:
        for line in source:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match:
                name, x, y, orient = match.groups()
                placements[name.replace("\\", "")] = (int(x) / units, int(y) / units, orient)
            elif line.startswith("END COMPONENTS"):
                break
    if not placements:
        fail("%s places no instance of %s" % (top_def, block))
    return placements


def read_output_pins(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        macro = pin = None
        with open(readable(path)) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                    outputs[macro].add(pin)
    if not outputs:
        fail("no output pins in %s" % " ".join(lefs))
    return outputs


def read_block(block_def, lefs):
    """Die height and the fan-out of each cell, from the block's DEF."""
    outputs = read_output_pins(lefs)
    masters = {}
    height = None
    units = None
    fanout = defaultdict(set)
    section = None
    connections = []
    in_header = False

    def close(connections):
        drivers = [inst for inst, pin in connections if pin in outputs.get(masters.get(inst), ())]
        loads = [inst for inst, pin in connections if inst != "PIN" and inst not in drivers]
        for driver in drivers:
            fanout[driver].update(loads)

    with open(readable(block_def)) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    height = int(match.group(4)) - int(match.group(2))
                if re.match(r"(COMPONENTS|NETS) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)", stripped)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "NETS":
                if stripped.startswith("- "):
                    if connections:
                        close(connections)
                    connections = []
                    in_header = True
                    stripped = stripped[2:].split(None, 1)[1] if " " in stripped[2:] else ""
                if in_header:
                    head = stripped.split("+", 1)[0]
                    connections.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    if "+" in stripped or stripped.endswith(";"):
                        in_header = False
        if connections:
            close(connections)
    if units is None or height is None or not masters:
        fail("%s: no units, die or components" % block_def)
    return height / units, {name.replace("\\", ""): {load.replace("\\", "") for load in loads}
                            for name, loads in fanout.items()}


def attribute(cell, fanout, depth=6):
    """Class of the named cells that an unnamed cell feeds, nearest first."""
    seen = {cell}
    frontier = [cell]
    for _ in range(depth):
        found = Counter()
        following = []
        for name in frontier:
            for load in fanout.get(name, ()):
                if load in seen:
                    continue
                seen.add(load)
                label = classify(load)
                if label in PASS_THROUGH:
                    following.append(load)
                elif label not in ("fill", "other"):
                    found[label] += 1
        if found:
            return found.most_common(1)[0][0]
        frontier = following
    return None


# ---------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------
def clusters(cells, distance):
    """Single-linkage groups of (name, x, y, drop) within distance."""
    size = distance
    buckets = defaultdict(list)
    for index, (_, x, y, _) in enumerate(cells):
        buckets[(int(x // size), int(y // size))].append(index)
    parent = list(range(len(cells)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for (column, row), members in buckets.items():
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in buckets.get((column + dx, row + dy), ()):
                    for index in members:
                        if other <= index:
                            continue
                        a, b = cells[index], cells[other]
                        if math.hypot(a[1] - b[1], a[2] - b[2]) <= distance:
                            parent[root(index)] = root(other)
    groups = defaultdict(list)
    for index in range(len(cells)):
        groups[root(index)].append(cells[index])
    return list(groups.values())


def local_box(box, placement, height):
    """A box of the top in the block's own coordinates."""
    x0, y0, x1, y1 = box
    ox, oy, orient = placement
    if orient == "N":
        return (x0 - ox, y0 - oy, x1 - ox, y1 - oy)
    if orient == "FS":
        return (x0 - ox, oy + height - y1, x1 - ox, oy + height - y0)
    fail("block orientation %s is not handled" % orient)


def parse_threshold(text, nets):
    """'auto', one percentage for every net, or NET=PERCENT pairs."""
    if text in (None, "", "auto"):
        return {}
    pinned = {}
    try:
        if "=" not in text:
            return {net: float(text) for net in nets}
        for part in text.split(","):
            net, value = part.split("=")
            pinned[net.strip()] = float(value)
    except ValueError:
        fail("threshold '%s' is not understood" % text)
    missing = [net for net in nets if net not in pinned]
    if missing:
        fail("threshold '%s' gives nothing for %s" % (text, " ".join(missing)))
    return pinned


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hot spots of the combined IR drop")
    parser.add_argument("--dir", required=True, help="output folder of the combined analysis")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", default="tfo_tile")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for output pins")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--power-nets", nargs="+", default=["VDD"])
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--threshold", default="auto",
                        help="auto (fraction of each net's worst), one percentage, or VDD=P,VSS=P")
    parser.add_argument("--fraction", type=float, default=0.8)
    parser.add_argument("--distance", type=float, default=3.0, help="cluster link distance in um")
    parser.add_argument("--out", required=True, help="folder for the table and summary")
    args = parser.parse_args()

    pinned = parse_threshold(args.threshold, args.nets)
    names = read_names(os.path.join(args.dir, "names.tsv"))
    drops = {net: read_drops(os.path.join(args.dir, "%s.voltage.csv" % net), net, args.volts, args.power_nets)
             for net in args.nets}
    bumps = read_bumps(args.bumps, args.nets)
    placements = read_placements(args.top_def, args.block)
    block_height, fanout = read_block(args.block_def, args.lef)
    os.makedirs(args.out, exist_ok=True)

    spots = []
    thresholds = {}
    for net in args.nets:
        worst = max(value[2] for value in drops[net].values())
        threshold = pinned.get(net, args.fraction * worst)
        thresholds[net] = (threshold, worst)
        by_part = defaultdict(list)
        for name, (x, y, share) in drops[net].items():
            if share < threshold:
                continue
            if name not in names:
                fail("%s: cell %s is not in names.tsv" % (net, name))
            hierarchical, level = names[name]
            part = hierarchical.split("/")[0] if level == "block" else "top"
            by_part[part].append((hierarchical, x, y, share))
        for part, cells in by_part.items():
            for group in clusters(cells, args.distance):
                box = (min(c[1] for c in group), min(c[2] for c in group),
                       max(c[1] for c in group), max(c[2] for c in group))
                worst_cell = max(group, key=lambda c: c[3])
                crowd = Counter()
                for hierarchical, _, _, _ in group:
                    label = classify(hierarchical)
                    if label == "unnamed" and part != "top":
                        fed = attribute(hierarchical.split("/", 1)[1], fanout)
                        label = "logic to %s" % fed if fed else "unnamed logic"
                    crowd[label] += 1
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                nearest = {}
                for rail in args.nets:
                    distances = sorted((math.hypot(bx - centre[0], by - centre[1]), bx, by) for bx, by in bumps[rail])
                    nearest[rail] = distances[:2]
                local = local_box(box, placements[part], block_height) if part in placements else None
                spots.append({"net": net, "part": part, "box": box, "local": local, "cells": len(group),
                              "worst": worst_cell[3], "worst_cell": worst_cell[0], "crowd": crowd,
                              "nearest": nearest})

    spots.sort(key=lambda spot: -spot["worst"])

    # Table
    table = os.path.join(args.out, "hot_spots.tsv")
    with open(table, "w") as out:
        out.write("\t".join(["rank", "net", "instance", "x0_um", "x1_um", "y0_um", "y1_um", "cells",
                             "worst_pct", "worst_cell", "crowd", "local_x0_um", "local_y0_um",
                             "local_x1_um", "local_y1_um"]
                            + ["nearest_%s" % rail for rail in args.nets]) + "\n")
        for rank, spot in enumerate(spots, 1):
            x0, y0, x1, y1 = spot["box"]
            local = spot["local"] or ("", "", "", "")
            crowd = ", ".join("%s %d" % item for item in spot["crowd"].most_common())
            nearest = ["; ".join("(%.1f, %.1f) at %.1f um" % (bx, by, d) for d, bx, by in spot["nearest"][rail])
                       for rail in args.nets]
            out.write("\t".join([str(rank), spot["net"], spot["part"], "%.2f" % x0, "%.2f" % x1, "%.2f" % y0,
                                 "%.2f" % y1, str(spot["cells"]), "%.3f" % spot["worst"], spot["worst_cell"],
                                 crowd] + [("%.2f" % v) if v != "" else "" for v in local] + nearest) + "\n")

    # Pinned thresholds, for the same rule after an ECO
    with open(os.path.join(args.out, "threshold.txt"), "w") as out:
        out.write(",".join("%s=%.4f" % (net, thresholds[net][0]) for net in args.nets) + "\n")

    # Summary
    lines = []
    for net in args.nets:
        threshold, worst = thresholds[net]
        rule = "pinned" if net in pinned else "%.2f of the worst" % args.fraction
        mine = [spot for spot in spots if spot["net"] == net]
        lines.append("hot spots: %s threshold %.3f %% (%s, worst %.3f %%), %d cells in %d hot spots" % (
            net, threshold, rule, worst, sum(spot["cells"] for spot in mine), len(mine)))
        per_part = defaultdict(lambda: [0, 0, 0.0])
        for spot in mine:
            entry = per_part[spot["part"]]
            entry[0] += 1
            entry[1] += spot["cells"]
            entry[2] = max(entry[2], spot["worst"])
        for part in sorted(per_part, key=lambda key: (key != "top", key)):
            count, cells, worst_part = per_part[part]
            lines.append("hot spots: %s %-9s %3d spots %5d cells worst %.3f %%" % (net, part, count, cells, worst_part))
    lines.append("hot spots: table %s" % table)
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.out, "hot_spots.txt"), "w") as out:
        out.write(text + "\n")


if __name__ == "__main__":
    main()
