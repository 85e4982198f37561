#!/usr/bin/env python3
# =====================================================================
# flat_grid.py
# One flat layout of both levels' supply grids and cells, for the
# combined IR drop analysis
# =====================================================================
#
# The top's routed DEF holds each hardened block as one cell. This
# script replaces every instance of the block by the block's own cells
# and supply wiring (rails, vias and straps up to its top supply layer),
# moved and flipped as the instance is placed, so that the top's vias
# onto the block's straps join the two grids as drawn. Signal nets and
# ports are left out: the drop analysis needs only the supply nets and
# the cells on them.
#
# Components are renamed c0, c1, ... so that names with brackets and
# dollar signs never reach a command line; a map gives each new name its
# hierarchical one. Per-instance power comes from the two levels' power
# reports: the block's report is taken for every copy, and macros listed
# with a fixed power take that figure.
#
# Outputs (in --out):
#   flat.def        the merged layout
#   names.tsv       new name, hierarchical name, cell, level
#   power.tcl       one set_pdnsim_inst_power line per component
#   summary.txt     counts and total power of each level

import argparse
import os
import re
import sys

# Orientation of a child cell inside a parent placed in orientation P:
# only the two that the top uses for the block are needed.
ORIENT_IN_PARENT = {
    "N": {"N": "N", "FS": "FS", "S": "S", "FN": "FN"},
    "FS": {"N": "FS", "FS": "N", "S": "FN", "FN": "S"},
}


def fail(text):
    print("FAIL: %s" % text)
    sys.exit(1)


def read_sections(path):
    """Returns the header lines and a dict of named sections (lines)."""
    header, sections, current, name = [], {}, None, None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if current is None:
                match = re.match(r"^(VIAS|COMPONENTS|SPECIALNETS|NETS|PINS|NONDEFAULTRULES|BLOCKAGES|GCELLGRID|TRACKS|ROW)\b", stripped)
                if match and match.group(1) in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "PINS",
                                                "NONDEFAULTRULES", "BLOCKAGES"):
                    name = match.group(1)
                    current = [line]
                    continue
                header.append(line)
            else:
                current.append(line)
                if stripped.startswith("END " + name):
                    sections[name] = current
                    current = None
    if current is not None:
        fail("%s: section %s has no end" % (path, name))
    return header, sections


def statements(lines):
    """Splits a section body into statements that end with ';'."""
    body, text = [], ""
    for line in lines[1:-1]:
        text += line
        if line.rstrip().endswith(";"):
            body.append(text)
            text = ""
    if text.strip():
        fail("unterminated statement: %s" % text[:80])
    return body


def read_units(header):
    for line in header:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    fail("no UNITS line")


def read_die(header):
    for line in header:
        match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            return [int(value) for value in match.groups()]
    fail("no rectangular DIEAREA")


def read_lef_heights(paths, units):
    heights = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    heights[macro] = int(round(float(words[3]) * units))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return heights


def read_power(path):
    power = {}
    with open(path) as source:
        head = source.readline().rstrip("\n").split("\t")
        if head[:1] != ["instance"] or "total_w" not in head:
            fail("%s: no instance/total_w columns" % path)
        column = head.index("total_w")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                fail("%s:%d: %d fields, %d expected" % (path, number, len(fields), len(head)))
            power[fields[0]] = float(fields[column])
    return power


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)(.*);\s*$", re.S)


def parse_components(section):
    parsed = []
    for text in statements(section):
        match = COMPONENT.match(text)
        if not match:
            fail("component not understood: %s" % text.strip()[:100])
        name, master, _, status, x, y, orient, _ = match.groups()
        parsed.append((name, master, status, int(x), int(y), orient))
    return parsed


def unescape(name):
    return name.replace("\\", "")


class Placement:
    """Moves a point of the block into the top for one instance."""

    def __init__(self, x, y, orient, height):
        if orient not in ORIENT_IN_PARENT:
            fail("block instance orientation %s is not handled" % orient)
        self.x, self.y, self.orient, self.height = x, y, orient, height

    def point(self, x, y):
        if self.orient == "N":
            return self.x + x, self.y + y
        return self.x + x, self.y + self.height - y

    def cell(self, x, y, orient, cell_height):
        if self.orient == "N":
            return self.x + x, self.y + y, orient
        return self.x + x, self.y + self.height - y - cell_height, ORIENT_IN_PARENT["FS"][orient]


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


def move_wiring(text, placement, via_prefix, vias):
    """Moves one special net's routing text (after its header) into the top."""
    out = []
    for piece in re.split(r"(\+ ROUTED|\bNEW\b)", text):
        if piece in ("+ ROUTED", "NEW"):
            out.append(piece)
            continue
        last = [None, None]

        def moved(match):
            x, y = match.group(1), match.group(2)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if x is None or y is None:
                fail("a '*' with no point before it")
            last[0], last[1] = x, y
            nx, ny = placement.point(x, y)
            extension = " %s" % match.group(3) if match.group(3) else ""
            return "( %d %d%s )" % (nx, ny, extension)

        piece = POINT.sub(moved, piece)

        def renamed(match):
            name = match.group(1)
            if name in vias:
                return ") " + via_prefix + name
            return match.group(0)

        piece = re.sub(r"\)\s+(\S+)(?=\s|;|$)", renamed, piece)
        if "+ RECT" in piece or "+ POLYGON" in piece or "+ MASK" in piece:
            fail("special wiring with RECT, POLYGON or MASK is not handled: %s" % piece.strip()[:80])
        out.append(piece)
    return "".join(out)


def split_special(section):
    """Returns {net: (header text, routing text)} for the section."""
    nets = {}
    for text in statements(section):
        match = re.match(r"^\s*-\s+(\S+)(.*)$", text, re.S)
        if not match:
            fail("special net not understood: %s" % text[:80])
        name, rest = match.groups()
        at = rest.find("+ ROUTED")
        if at < 0:
            nets[name] = (rest.rstrip().rstrip(";"), "")
        else:
            nets[name] = (rest[:at], rest[at:].rstrip().rstrip(";"))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", required=True, help="cell name of the hardened block")
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--block-power", required=True)
    parser.add_argument("--limits", help="configuration whose [power] macro_mw gives macros a fixed power")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for cell heights")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--power-scale", type=float, default=1.0,
                        help="factor on every cell's and macro's power")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.top_def, args.block_def, args.top_power, args.block_power] + args.lef:
        if not os.path.isfile(path):
            fail("%s cannot be read" % path)
    os.makedirs(args.out, exist_ok=True)

    top_header, top = read_sections(args.top_def)
    block_header, block = read_sections(args.block_def)
    units = read_units(top_header)
    if read_units(block_header) != units:
        fail("the two layouts use different database units")
    block_die = read_die(block_header)
    if block_die[0] != 0 or block_die[1] != 0:
        fail("the block's die does not start at the origin")
    block_height = block_die[3]
    heights = read_lef_heights(args.lef, units)
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if name not in top or name not in block:
            fail("section %s missing from a layout" % name)

    top_power = read_power(args.top_power)
    block_power = read_power(args.block_power)
    macro_mw = {}
    if args.limits:
        import tomllib
        with open(args.limits, "rb") as source:
            macro_mw = dict(tomllib.load(source).get("power", {}).get("macro_mw", {}))

    # Vias: the top's as they are, the block's under a prefix
    prefix = "BLOCK_"
    top_vias = statements(top["VIAS"])
    block_vias = statements(block["VIAS"])
    block_via_names = set()
    moved_vias = []
    for text in block_vias:
        match = re.match(r"^(\s*-\s+)(\S+)(.*)$", text, re.S)
        block_via_names.add(match.group(2))
        moved_vias.append(match.group(1) + prefix + match.group(2) + match.group(3))

    # Components
    top_components = parse_components(top["COMPONENTS"])
    block_components = parse_components(block["COMPONENTS"])
    instances = [(name, x, y, orient) for name, master, _, x, y, orient in top_components if master == args.block]
    if not instances:
        fail("no instance of %s in the top" % args.block)

    lines, names, power_lines = [], [], []
    totals = {"top": [0, 0.0], "block": [0, 0.0], "macro": [0, 0.0]}
    missing = []

    def add(hier, master, status, x, y, orient, watts, level):
        watts *= args.power_scale
        index = len(names)
        new = "c%d" % index
        lines.append("    - %s %s + %s ( %d %d ) %s ;\n" % (new, master, status, x, y, orient))
        names.append("%s\t%s\t%s\t%s\n" % (new, hier, master, level))
        power_lines.append("set_pdnsim_inst_power -inst %s -power %.6e\n" % (new, watts))
        totals[level][0] += 1
        totals[level][1] += watts

    for name, master, status, x, y, orient in top_components:
        if master == args.block:
            continue
        plain = unescape(name)
        if master in macro_mw:
            add(plain, master, status, x, y, orient, macro_mw[master] / 1000.0, "macro")
            continue
        if plain not in top_power:
            missing.append(plain)
            continue
        add(plain, master, status, x, y, orient, top_power[plain], "top")

    for instance, ix, iy, iorient in instances:
        placement = Placement(ix, iy, iorient, block_height)
        for name, master, status, x, y, orient in block_components:
            plain = unescape(name)
            if master not in heights:
                fail("no LEF height for %s" % master)
            if plain not in block_power:
                missing.append("%s/%s" % (instance, plain))
                continue
            nx, ny, norient = placement.cell(x, y, orient, heights[master])
            add("%s/%s" % (unescape(instance), plain), master, "FIXED", nx, ny, norient,
                block_power[plain], "block")

    if missing:
        fail("%d components have no power figure, such as %s" % (len(missing), missing[0]))

    # Supply wiring
    top_special = split_special(top["SPECIALNETS"])
    block_special = split_special(block["SPECIALNETS"])
    special_out = []
    for net in args.nets:
        if net not in top_special or net not in block_special:
            fail("supply net %s is missing from a layout" % net)
        header, routing = top_special[net]
        use = re.search(r"\+ USE (\S+)", header)
        text = "    - %s ( * %s ) + USE %s\n      %s" % (net, net, use.group(1) if use else "POWER", routing.strip())
        for instance, ix, iy, iorient in instances:
            placement = Placement(ix, iy, iorient, block_height)
            _, block_routing = block_special[net]
            moved = move_wiring(block_routing, placement, prefix, block_via_names)
            moved = moved.replace("+ ROUTED", "NEW", 1)
            text += "\n      " + moved.strip()
        special_out.append(text + " ;\n")

    # The flat DEF: header without rows and tracks, then the sections
    path = os.path.join(args.out, "flat.def")
    with open(path, "w") as out:
        # Only the design's name, units and die: rows, tracks, regions and
        # groups name things that the flat layout leaves out
        for line in top_header:
            if re.match(r"\s*(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b", line):
                out.write(line)
        out.write("VIAS %d ;\n" % (len(top_vias) + len(moved_vias)))
        out.writelines(top_vias + moved_vias)
        out.write("END VIAS\n")
        out.write("COMPONENTS %d ;\n" % len(lines))
        out.writelines(lines)
        out.write("END COMPONENTS\n")
        out.write("SPECIALNETS %d ;\n" % len(special_out))
        out.writelines(special_out)
        out.write("END SPECIALNETS\n")
        out.write("END DESIGN\n")

    with open(os.path.join(args.out, "names.tsv"), "w") as out:
        out.write("name\thierarchical\tcell\tlevel\n")
        out.writelines(names)
    with open(os.path.join(args.out, "power.tcl"), "w") as out:
        out.write("# Generated by flow/lib/flat_grid.py from the two levels' power reports\n")
        out.writelines(power_lines)
    summary = ["instances of %s: %s" % (args.block, " ".join(unescape(i[0]) for i in instances))]
    for level, (count, watts) in totals.items():
        summary.append("%-6s %7d cells, %.3f mW" % (level, count, 1000.0 * watts))
    summary.append("total  %.3f mW" % (1000.0 * sum(watts for _, watts in totals.values())))
    if args.power_scale != 1.0:
        summary.append("power  scaled by %.3f" % args.power_scale)
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    print("flat grid: " + "; ".join(summary))


if __name__ == "__main__":
    main()
