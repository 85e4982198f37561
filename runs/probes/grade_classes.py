#!/usr/bin/env python3
"""Group the failing setup endpoints of a sign-off timing table by class.

Reads the sta.tsv tables that a sign-off timing run writes for each mode
and corner (rows 'slack max setup ...' with slack in ns, endpoint pin and
start pin), keeps the endpoints below the given slack, and groups them by
the register family of the start and of the end (instance path with bit
indexes and generate indexes folded). Prints one row a class: count of
endpoints, worst slack in ps, start family, end family.

A table that holds no setup row fails the script (exit 1).
"""
import argparse
import collections
import re
import sys


def family(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_\w+", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="sta.tsv files, each labelled LABEL=PATH")
    parser.add_argument("--below-ps", type=float, default=0.0, help="keep endpoints under this slack")
    arguments = parser.parse_args(argv)
    status = 0
    for entry in arguments.tables:
        label, _, path = entry.rpartition("=")
        worst = {}
        rows = 0
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "max", "setup"]:
                    continue
                rows += 1
                slack_ps = float(fields[4]) * 1000.0
                end = fields[5]
                start = fields[6] if len(fields) > 6 else ""
                if end not in worst or slack_ps < worst[end][0]:
                    worst[end] = (slack_ps, start)
        if rows == 0:
            print(f"{label}: FAIL no setup rows in {path}")
            status = 1
            continue
        classes = collections.defaultdict(list)
        for end, (slack_ps, start) in worst.items():
            if slack_ps < arguments.below_ps:
                classes[(family(start), family(end))].append(slack_ps)
        failing = sum(len(v) for v in classes.values())
        print(f"{label}: {len(worst)} endpoints, {failing} below {arguments.below_ps:+.1f} ps, "
              f"worst {min(s for s, _ in worst.values()):+.1f} ps")
        for (start, end), slacks in sorted(classes.items(), key=lambda item: min(item[1])):
            print(f"  {len(slacks):5d}  {min(slacks):+7.1f}  {start} -> {end}")
    return status


if __name__ == "__main__":
    sys.exit(main())
