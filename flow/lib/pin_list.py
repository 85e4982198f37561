#!/usr/bin/env python3
# =====================================================================
# pin_list.py
# Signal pin list of a block from its DEF
# =====================================================================

import argparse
import os
import re
import sys

EDGES = ["west", "north", "east", "south"]

# Pin shapes are given relative to the pin's location, turned by its
# orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# ---------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------
def read_def(path):
    if not os.path.isfile(path):
        raise SystemExit(f"pin list: no DEF at {path}")
    units = None
    die = None
    with open(path) as source:
        inside = False
        text = []
        for line in source:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]),
                           max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
    if units is None or die is None or not text:
        raise SystemExit(f"pin list: {path} has no units, die area or pins")
    statements = " ".join(text).split(";")
    return units, die, [pin for pin in map(parse_pin, statements) if pin]


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        return None
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False,
           "layer": None, "rect": None, "origin": None, "orient": "N"}
    index = 2
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "+" and following == "DIRECTION":
            pin["direction"] = tokens[index + 2].lower()
        elif token == "+" and following == "USE":
            pin["use"] = tokens[index + 2]
        elif token == "+" and following == "SPECIAL":
            pin["special"] = True
        elif token == "+" and following == "LAYER" and pin["layer"] is None:
            pin["layer"] = tokens[index + 2]
            numbers = [int(value) for value in tokens[index + 3:index + 13]
                       if re.fullmatch(r"-?\d+", value)][:4]
            pin["rect"] = tuple(numbers)
        elif token == "+" and following in ("FIXED", "PLACED", "COVER") and pin["origin"] is None:
            pin["origin"] = (int(tokens[index + 3]), int(tokens[index + 4]))
            pin["orient"] = tokens[index + 6]
        index += 1
    return pin


# ---------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------
def pin_box(pin):
    turn = TURNS[pin["orient"]]
    x0, y0, x1, y1 = pin["rect"]
    corners = [turn(x0, y0), turn(x1, y1)]
    ox, oy = pin["origin"]
    xs = [ox + x for x, _ in corners]
    ys = [oy + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def pin_edge(box, die):
    x0, y0, x1, y1 = box
    touching = {
        "west": x0 <= die[0],
        "east": x1 >= die[2],
        "south": y0 <= die[1],
        "north": y1 >= die[3],
    }
    edges = [edge for edge in EDGES if touching[edge]]
    return edges[0] if len(edges) == 1 else "inside"


def signal_pins(path):
    units, die, pins = read_def(path)
    long_edges = ("north", "south") if die[2] - die[0] >= die[3] - die[1] else ("west", "east")
    rows = []
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["rect"] is None or pin["origin"] is None:
            raise SystemExit(f"pin list: {pin['name']} in {path} is not placed")
        box = pin_box(pin)
        edge = pin_edge(box, die)
        rows.append({
            "name": pin["name"],
            "direction": pin["direction"],
            "edge": edge,
            "layer": pin["layer"],
            "x": (box[0] + box[2]) / 2 / units,
            "y": (box[1] + box[3]) / 2 / units,
        })
    return rows, long_edges


# ---------------------------------------------------------------------
# Order file
# ---------------------------------------------------------------------
# Each line holds a port and its width, and buses run from bit 0 up.
def read_order(path):
    if not os.path.isfile(path):
        raise SystemExit(f"pin list: no pin order file at {path}")
    names = []
    with open(path) as source:
        for line in source:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            port, width = fields[0], int(fields[1])
            if width == 1:
                names.append(port)
            else:
                names.extend(f"{port}[{bit}]" for bit in range(width))
    return names


def along_edge(row):
    # Along the edge from its west or south end
    return row["x"] if row["edge"] in ("north", "south", "inside") else row["y"]


def check_order(rows, long_edges, order_path):
    problems = []
    edges = sorted({row["edge"] for row in rows})
    if len(edges) != 1 or edges[0] not in long_edges:
        problems.append(f"signal pins lie on {', '.join(edges)}, not on one long edge")
    expected = read_order(order_path)
    placed = [row["name"] for row in rows]
    missing = [name for name in expected if name not in placed]
    extra = [name for name in placed if name not in expected]
    if missing:
        problems.append(f"{len(missing)} pins of {order_path} are not in the layout: "
                        + " ".join(missing[:8]))
    if extra:
        problems.append(f"{len(extra)} pins of the layout are not in {order_path}: "
                        + " ".join(extra[:8]))
    common = [name for name in placed if name in expected]
    wanted = [name for name in expected if name in placed]
    for index, (have, want) in enumerate(zip(common, wanted)):
        if have != want:
            problems.append(f"position {index} holds {have} where {order_path} puts {want}")
            break
    return problems


# ---------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------
def by_edge(row):
    edge = EDGES.index(row["edge"]) if row["edge"] in EDGES else len(EDGES)
    return edge, along_edge(row), row["name"]


def write_list(rows, out_path, block, ordered):
    lines = [
        f"# Generated by flow/lib/pin_list.py (make pin-lists) from the routed DEF of {block}; do not edit.",
        "# Positions are pin centres in um from the die's lower left corner"
        + (", in spine order from west to east." if ordered else ", by edge."),
        "#",
        f"# {'index':<5}  {'pin':<20}  {'direction':<9}  {'edge':<6}  {'layer':<5}  {'x_um':>9}  {'y_um':>9}",
    ]
    for index, row in enumerate(rows):
        lines.append(f"  {index:<5}  {row['name']:<20}  {row['direction']:<9}  {row['edge']:<6}  "
                     f"{row['layer']:<5}  {row['x']:9.3f}  {row['y']:9.3f}")
    with open(out_path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Signal pin list of a block from its DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--order", help="pin order file that the list must follow")
    args = parser.parse_args()

    rows, long_edges = signal_pins(args.def_path)
    if not rows:
        raise SystemExit(f"pin list: no signal pins in {args.def_path}")
    ordered = bool(args.order)
    rows = sorted(rows, key=along_edge if ordered else by_edge)

    # A list that breaks the order is not written
    if ordered:
        problems = check_order(rows, long_edges, args.order)
        for problem in problems:
            print(f"FAIL: {problem}")
        if problems:
            return 1
        print(f"pin list: {args.block} follows {args.order}")

    write_list(rows, args.out, args.block, ordered)
    edges = sorted({row["edge"] for row in rows})
    print(f"pin list: {len(rows)} pins of {args.block} on {', '.join(edges)}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
