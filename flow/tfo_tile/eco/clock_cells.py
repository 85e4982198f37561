#!/usr/bin/env python3
# =====================================================================
# clock_cells.py
# Clock-tree cells of the tile in the combined drop
# =====================================================================

import argparse
import csv
import os
import re
import sys
from collections import defaultdict


def fail(text):
    print("FAIL: %s" % text)
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail("%s cannot be read" % path)
    return path


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------
# Cell pins
# ---------------------------------------------------------------------
def read_outputs(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(readable(path)) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


# ---------------------------------------------------------------------
# Tile DEF
# ---------------------------------------------------------------------
# Components with their place, nets with their pins and use
def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(readable(path)) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                dbu = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                statement = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    read_component(statement, cells)
                else:
                    read_net(statement, nets)
                statement = []
    return dbu, cells, nets


def read_component(words, cells):
    name, master = plain(words[1]), words[2]
    for keyword in ("PLACED", "FIXED", "FIRM"):
        if keyword in words:
            index = words.index(keyword)
            cells[name] = (master, int(words[index + 2]), int(words[index + 3]), words[index + 5])
            return


def read_net(words, nets):
    name = plain(words[1])
    pins = []
    use = "SIGNAL"
    index = 2
    while index < len(words):
        if words[index] == "(" and words[index + 3] == ")":
            pins.append((plain(words[index + 1]), words[index + 2]))
            index += 4
            continue
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            break
        if words[index] == "+" and words[index + 1] == "USE":
            use = words[index + 2]
        index += 1
    nets[name] = (use, pins)


def rows_of(path):
    with open(path) as file:
        for line in file:
            if line.startswith("ROW "):
                yield int(line.split()[4])
            elif line.startswith("COMPONENTS"):
                return


# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# A tree cell drives a clock net: buffers, inverters and gates. Its
# level counts the tree cells between it and the clock port, and a cell
# whose net reaches a register clock pin is a leaf.
def clock_tree(cells, nets, outputs):
    driver = {}
    loads = {}
    for name, (use, pins) in nets.items():
        if use != "CLOCK":
            continue
        cell_pins = [(inst, pin) for inst, pin in pins if inst != "PIN" and inst in cells]
        for inst, pin in cell_pins:
            if pin in outputs.get(cells[inst][0], ()):
                driver[name] = inst
        loads[name] = [(inst, pin) for inst, pin in cell_pins if driver.get(name) != inst]

    tree = {}
    for net, inst in driver.items():
        tree[inst] = {"net": net, "level": 0, "kind": "", "fanout": len(loads[net])}
    for net, inst in driver.items():
        sinks = [load for load, pin in loads[net] if load not in tree]
        tree[inst]["sinks"] = len(sinks)

    input_net = {}
    for net, pin_list in loads.items():
        for inst, pin in pin_list:
            if inst in tree:
                input_net[inst] = net

    for inst, entry in tree.items():
        level = 1
        net = input_net.get(inst)
        seen = {inst}
        while net in driver and driver[net] not in seen:
            seen.add(driver[net])
            net = input_net.get(driver[net])
            level += 1
        entry["level"] = level
        master = cells[inst][0]
        if master.startswith("ICG"):
            entry["kind"] = "gate"
        elif level == 1:
            entry["kind"] = "root"
        elif entry["sinks"]:
            entry["kind"] = "leaf"
        else:
            entry["kind"] = "branch"
    return tree


# ---------------------------------------------------------------------
# Combined drop
# ---------------------------------------------------------------------
# Worst terminal of each instance of each tile cell, and the rail's worst
# over the whole flat design
def read_drop(folder, rail, volts, short_names):
    drop = defaultdict(dict)
    worst = 0.0
    with open(readable(os.path.join(folder, "%s.voltage.csv" % rail))) as file:
        reader = csv.reader(file)
        next(reader)
        for row in reader:
            volts_here = float(row[5])
            value = 100.0 * ((volts - volts_here) if rail == "VDD" else volts_here) / volts
            worst = max(worst, value)
            entry = short_names.get(row[0])
            if entry is None:
                continue
            instance, local = entry
            if value > drop[local].get(instance, -1.0):
                drop[local][instance] = value
    return drop, worst


def read_names(folder, tile_cells):
    short_names = {}
    pattern = re.compile(r"^(u_tile_\d+)/(.+)$")
    with open(readable(os.path.join(folder, "names.tsv"))) as file:
        next(file)
        for line in file:
            fields = line.rstrip("\n").split("\t")
            match = pattern.match(plain(fields[1]))
            if match and match.group(2) in tile_cells:
                short_names[fields[0]] = (match.group(1), match.group(2))
    return short_names


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Clock-tree cells of the tile in the combined drop")
    parser.add_argument("--ir", required=True, help="combined IR folder")
    parser.add_argument("--def", dest="def_file", required=True, help="tile DEF that the analysis read")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--fraction", type=float, default=0.8, help="share of each rail's worst")
    parser.add_argument("--all", action="store_true", help="list every tree cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    dbu, cells, nets = read_def(args.def_file)
    tree = clock_tree(cells, nets, outputs)
    if not tree:
        fail("%s has no cell that drives a clock net" % args.def_file)
    row_origins = sorted(set(origin for origin in rows_of(args.def_file)))
    if len(row_origins) < 2:
        fail("%s has fewer than two rows" % args.def_file)
    first_row, row_pitch = row_origins[0], row_origins[1] - row_origins[0]

    short_names = read_names(args.ir, set(tree))
    if not short_names:
        fail("no tree cell of %s is found in %s/names.tsv" % (args.def_file, args.ir))
    drops = {}
    worsts = {}
    for rail in ("VDD", "VSS"):
        drops[rail], worsts[rail] = read_drop(args.ir, rail, args.volts, short_names)

    rows = []
    for name, entry in tree.items():
        master, x, y, orient = cells[name]
        record = {"name": name, "master": master, "kind": entry["kind"], "level": entry["level"],
                  "fanout": entry["fanout"], "x_um": x / dbu, "y_um": y / dbu,
                  "row": (y - first_row) // row_pitch, "orient": orient}
        hot = False
        for rail in ("VDD", "VSS"):
            by_instance = drops[rail].get(name, {})
            if not by_instance:
                fail("tree cell %s has no %s drop" % (name, rail))
            instance = max(by_instance, key=by_instance.get)
            record["%s_pct" % rail.lower()] = by_instance[instance]
            record["%s_instance" % rail.lower()] = instance
            hot = hot or by_instance[instance] >= args.fraction * worsts[rail]
        if hot or args.all:
            rows.append(record)
    rows.sort(key=lambda record: -max(record["vdd_pct"] / worsts["VDD"], record["vss_pct"] / worsts["VSS"]))

    columns = ["name", "master", "kind", "level", "fanout", "x_um", "y_um", "row", "orient",
               "vdd_pct", "vdd_instance", "vss_pct", "vss_instance"]
    with open(args.out, "w") as file:
        file.write("# worst VDD %.4f %% VSS %.4f %%, threshold %.2f of each\n"
                   % (worsts["VDD"], worsts["VSS"], args.fraction))
        file.write("\t".join(columns) + "\n")
        for record in rows:
            values = []
            for column in columns:
                value = record[column]
                values.append("%.4f" % value if column.endswith("_pct") else
                              "%.3f" % value if column.endswith("_um") else str(value))
            file.write("\t".join(values) + "\n")

    kinds = defaultdict(int)
    for entry in tree.values():
        kinds[entry["kind"]] += 1
    print("clock cells: %d tree cells (%s) in %s" % (len(tree), ", ".join(
        "%d %s" % (count, kind) for kind, count in sorted(kinds.items())), args.def_file))
    print("clock cells: worst VDD %.3f %%, VSS %.3f %%, %d tree cells at or above %.2f of either, in %s"
          % (worsts["VDD"], worsts["VSS"], len(rows), args.fraction, args.out))


if __name__ == "__main__":
    main()
