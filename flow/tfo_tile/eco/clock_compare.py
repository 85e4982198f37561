#!/usr/bin/env python3
# =====================================================================
# clock_compare.py
# Clock-tree cell drops of several analyses, side by side
# =====================================================================

import argparse
import csv
import sys


def fail(text):
    print("FAIL: %s" % text)
    sys.exit(1)


def load(path):
    with open(path) as source:
        lines = [line for line in source if not line.startswith("#")]
    rows = {row["name"]: row for row in csv.DictReader(lines, delimiter="\t")}
    if not rows:
        fail("%s lists no cell" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Clock-tree cell drops of several analyses")
    parser.add_argument("--table", nargs="+", required=True, help="LABEL=clock_cells.py --all table")
    parser.add_argument("--moves", required=True, help="moves.tsv of the clock-cell stage")
    parser.add_argument("--note", default="", help="comment line for the table's head")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tables = []
    for entry in args.table:
        label, _, path = entry.partition("=")
        if not path:
            fail("'%s' is not LABEL=PATH" % entry)
        tables.append((label, load(path)))
    names = set(tables[0][1])
    for label, rows in tables[1:]:
        if set(rows) != names:
            fail("%s lists other cells than %s" % (label, tables[0][0]))

    moved = set()
    with open(args.moves) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if float(row["distance_um"]) > 0:
                moved.add(row["name"].replace("\\", ""))

    first = tables[0][1]
    order = sorted(names, key=lambda name: -max(float(first[name]["vdd_pct"]), float(first[name]["vss_pct"])))
    with open(args.out, "w") as out:
        if args.note:
            out.write("# %s\n" % args.note)
        head = ["name", "master", "kind", "moved"]
        for label, _ in tables:
            head += ["%s_vdd" % label, "%s_vss" % label]
        out.write("\t".join(head) + "\n")
        for name in order:
            fields = [name, first[name]["master"], first[name]["kind"],
                      "yes" if name.replace("\\", "") in moved else "no"]
            for _, rows in tables:
                fields += [rows[name]["vdd_pct"], rows[name]["vss_pct"]]
            out.write("\t".join(fields) + "\n")

    for label, rows in tables:
        print("clock compare: %-8s worst VDD %.3f %%, VSS %.3f %% over %d tree cells" % (
            label, max(float(row["vdd_pct"]) for row in rows.values()),
            max(float(row["vss_pct"]) for row in rows.values()), len(rows)))
    print("clock compare: %d moved cells, table %s" % (len(moved), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
