# =====================================================================
# check_top_floorplan.py
# Floorplan, grid and scan targets of the placed tfo_top
# =====================================================================

import argparse
import fnmatch
import os
import re
import sys

import odb

CHANNEL_MAX = 10.0
SIGNAL_TOP_LAYER = "M7"
POWER_ONLY_LAYERS = ("M8", "M9")
WEST_SRAMS = ("u_capture_0", "u_capture_1", "u_reference")
EAST_SRAMS = ("u_surface_0", "u_surface_1")
WEST_PORTS = ("s_axis_", "clk", "rst_n", "scan_en", "scan_in", "scan_out", "mbist_")
EAST_PORTS = ("m_axis_",)
SKIPPED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATERS = re.compile(r"^(CK)?(BUF|HB|INV)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EPSILON = 0.002

failures = []


def result(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed:
        failures.append(name)


def read_layout(def_path):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split():
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_path)
    return db.getChip().getBlock()


class Box:
    def __init__(self, rect, units):
        self.x0 = rect.xMin() / units
        self.y0 = rect.yMin() / units
        self.x1 = rect.xMax() / units
        self.y1 = rect.yMax() / units

    def overlaps(self, other, margin=0.0):
        return (self.x0 < other.x1 + margin - EPSILON and other.x0 - margin + EPSILON < self.x1
                and self.y0 < other.y1 + margin - EPSILON and other.y0 - margin + EPSILON < self.y1)

    def contains_point(self, x, y):
        return self.x0 - EPSILON <= x <= self.x1 + EPSILON and self.y0 - EPSILON <= y <= self.y1 + EPSILON

    def __repr__(self):
        return f"({self.x0:.2f}, {self.y0:.2f})-({self.x1:.2f}, {self.y1:.2f})"


def find_macro(block, prefix):
    pattern = re.compile("^" + re.escape(prefix) + r"($|[./])")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and pattern.match(inst.getName())]
    if len(found) != 1:
        raise RuntimeError(f"expected one macro under {prefix}, found {len(found)}")
    return found[0]


def pin_side(inst, units):
    """Edge of the placed macro that its signal pins lie on."""
    box = Box(inst.getBBox(), units)
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x / units)
            ys.append(y / units)
    if not xs:
        return "none"
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    gaps = {"west": x - box.x0, "east": box.x1 - x, "south": y - box.y0, "north": box.y1 - y}
    return min(gaps, key=gaps.get)


# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
def check_macros(block, units, core):
    srams = {name: find_macro(block, name) for name in WEST_SRAMS + EAST_SRAMS}
    for name in WEST_SRAMS:
        inst = srams[name]
        side = pin_side(inst, units)
        result(f"orientation {name}", inst.getOrient() == "MY" and side == "east",
               f"{inst.getOrient()}, pins face {side} (MY, east)")
    for name in EAST_SRAMS:
        inst = srams[name]
        side = pin_side(inst, units)
        result(f"orientation {name}", inst.getOrient() == "R0" and side == "west",
               f"{inst.getOrient()}, pins face {side} (R0, west)")

    west_edge = Box(srams["u_capture_0"].getBBox(), units).x0
    east_edge = Box(srams["u_surface_1"].getBBox(), units).x1
    result("west SRAMs flush", abs(west_edge - core.x0) < EPSILON,
           f"u_capture_0 at x {west_edge:.3f}, core edge {core.x0:.3f}")
    result("east SRAMs flush", abs(east_edge - core.x1) < EPSILON,
           f"u_surface_1 ends at x {east_edge:.3f}, core edge {core.x1:.3f}")
    west_order = [Box(srams[name].getBBox(), units).x0 for name in WEST_SRAMS]
    east_order = [Box(srams[name].getBBox(), units).x0 for name in EAST_SRAMS]
    result("SRAM order", west_order == sorted(west_order) and east_order == sorted(east_order),
           "capture 0, capture 1, reference from the west; surface 0 west of surface 1")

    tiles = [find_macro(block, f"u_tile_{index}") for index in range(8)]
    boxes = [Box(tile.getBBox(), units) for tile in tiles]
    for index, tile in enumerate(tiles):
        upper = index % 2 == 0
        expected = ("R0", "south") if upper else ("MX", "north")
        side = pin_side(tile, units)
        result(f"orientation u_tile_{index}", (tile.getOrient(), side) == expected,
               f"{tile.getOrient()}, pins face {side} ({expected[0]}, {expected[1]})")

    column_gaps = []
    for column in range(3):
        for row in range(2):
            west = boxes[2 * column + row]
            east = boxes[2 * column + 2 + row]
            column_gaps.append(east.x0 - west.x1)
    spine_gaps = [boxes[2 * column].y0 - boxes[2 * column + 1].y1 for column in range(4)]
    widest = max(column_gaps + spine_gaps)
    result("channel widths", widest <= CHANNEL_MAX + EPSILON and min(column_gaps + spine_gaps) >= 0,
           f"columns {max(column_gaps):.2f} um, spine {max(spine_gaps):.2f} um (at most {CHANNEL_MAX:g})")
    return srams, tiles, boxes


# ---------------------------------------------------------------------
# Keep-outs and bands
# ---------------------------------------------------------------------
def check_keepouts(block, units, core, macros, tile_boxes, halo):
    macro_boxes = [Box(inst.getBBox(), units) for inst in macros]
    near = 0
    for row in block.getRows():
        row_box = Box(row.getBBox(), units)
        near += sum(1 for box in macro_boxes if row_box.overlaps(box, halo - EPSILON))
    result("macro keep-outs", near == 0, f"{near} row pieces within {halo:g} um of a macro")

    upper = [tile_boxes[index] for index in range(0, 8, 2)]
    lower = [tile_boxes[index] for index in range(1, 8, 2)]
    array_x0 = min(box.x0 for box in tile_boxes)
    array_x1 = max(box.x1 for box in tile_boxes)
    spine_y0 = max(box.y1 for box in lower)
    spine_y1 = min(box.y0 for box in upper)
    keep_free = []
    for box in tile_boxes:
        keep_free.append((box.x0, box.y0, box.x1, box.y1))
    keep_free.append((array_x0, core.y0, array_x1, min(box.y0 for box in lower)))
    keep_free.append((array_x0, max(box.y1 for box in upper), array_x1, core.y1))
    for column in range(3):
        x0 = upper[column].x1
        x1 = upper[column + 1].x0
        keep_free.append((x0, core.y0, x1, spine_y0))
        keep_free.append((x0, spine_y1, x1, core.y1))

    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or SKIPPED_CELLS.match(master.getName()) or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        centre_x = (x + master.getWidth() / 2) / units
        centre_y = (y + master.getHeight() / 2) / units
        for x0, y0, x1, y1 in keep_free:
            if x0 + EPSILON < centre_x < x1 - EPSILON and y0 + EPSILON < centre_y < y1 - EPSILON:
                intruders.append(inst.getName())
                break
    result("bands free of logic", not intruders,
           f"{len(intruders)} cells above, below or between the tiles"
           + (f", first {intruders[0]}" if intruders else ""))
    return spine_y0, spine_y1


# ---------------------------------------------------------------------
# Spine regions
# ---------------------------------------------------------------------
def check_spine(block, units, tile_boxes, spine_y0, spine_y1):
    """Each column's spine registers lie in the channel under its tiles or
    in the column gaps beside them. Past the ends of the array a register
    may stand one row off the channel, where the rows are not cut."""
    gap = tile_boxes[2].x0 - tile_boxes[0].x1
    row = min(row.getSite().getHeight() for row in block.getRows()) / units
    for column in range(4):
        upper = tile_boxes[2 * column]
        west = upper.x0 - gap
        east = upper.x1 + gap
        pattern = re.compile(rf"^u_spine_{column}[./]")
        registers = [inst for inst in block.getInsts() if pattern.match(inst.getName())]
        outside = []
        for inst in registers:
            x, y = inst.getLocation()
            master = inst.getMaster()
            centre_x = (x + master.getWidth() / 2) / units
            centre_y = (y + master.getHeight() / 2) / units
            beside = centre_x < tile_boxes[0].x0 or centre_x > tile_boxes[-1].x1
            margin = row if beside else 0.0
            if not (west <= centre_x <= east and spine_y0 - margin <= centre_y <= spine_y1 + margin):
                outside.append(inst.getName())
        result(f"spine stage {column}", registers and not outside,
               f"{len(registers) - len(outside)} of {len(registers)} u_spine_{column} registers in "
               f"x {west:.1f} to {east:.1f}" + (f", first outside {outside[0]}" if outside else ""))


# ---------------------------------------------------------------------
# Ports and layers
# ---------------------------------------------------------------------
def check_ports(block, units, die, tile_boxes):
    wrong = []
    too_high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                box = Box(shape, units)
                layer = shape.getTechLayer().getName()
                if LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_TOP_LAYER):
                    too_high.append(name)
                if name.startswith(EAST_PORTS):
                    if abs(box.x1 - die.x1) > EPSILON:
                        wrong.append(name)
                elif name.startswith(WEST_PORTS):
                    if abs(box.x0 - die.x0) > EPSILON:
                        wrong.append(name)
                else:
                    wrong.append(name)
    result("port edges", not wrong,
           f"{len(wrong)} ports off their edge" + (f", first {wrong[0]}" if wrong else ""))
    result("port layers", not too_high, f"{len(too_high)} ports above {SIGNAL_TOP_LAYER}")

    clock = block.findBTerm("clk")
    spine_y0 = max(tile_boxes[index].y1 for index in range(1, 8, 2))
    spine_y1 = min(tile_boxes[index].y0 for index in range(0, 8, 2))
    found, _, y = clock.getFirstPinLocation()
    reach = (spine_y1 - spine_y0) / 2
    result("clock port", found and spine_y0 - reach <= y / units <= spine_y1 + reach,
           f"clk at y {y / units:.2f}, spine {spine_y0:.2f} to {spine_y1:.2f}")


def check_layers(block):
    power_nets = {"VDD", "VSS"}
    misplaced = set()
    for net in block.getNets():
        if net.getName() in power_nets:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in POWER_ONLY_LAYERS:
                    misplaced.add(net.getName())
        wire = net.getWire()
        if wire is not None:
            layers = set()
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None:
                    layers.add(layer.getName())
            if any(LAYER_ORDER.index(name) > LAYER_ORDER.index(SIGNAL_TOP_LAYER)
                   for name in layers if name in LAYER_ORDER):
                misplaced.add(net.getName())
    result("power-only layers", not misplaced,
           f"{len(misplaced)} signal nets on M8, M9 or above {SIGNAL_TOP_LAYER}")

    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        if net is not None:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        layers.add(box.getTechLayer().getName())
        needed = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
        result(f"grid {name}", needed <= layers, "straps on " + " ".join(sorted(layers)))


# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ""
        source = drivers[0].findITerm("CLK") or drivers[0].findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


def scan_loads(net):
    """SI pins and output ports that a net reaches through buffers and inverters."""
    pins, ports = [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                pins.append(inst)
            elif REPEATERS.match(inst.getMaster().getName()):
                outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
                pending += [term.getNet() for term in outputs]
    return pins, ports


def follow_chain(block, chain):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    end = f"scan_out[{chain}]"
    flops = []
    for _ in range(100000):
        pins, ports = scan_loads(net)
        if end in ports:
            if pins:
                raise RuntimeError(f"chain {chain} goes on past {end}")
            return flops
        if len(pins) != 1:
            raise RuntimeError(f"chain {chain} has {len(pins)} next flops after {len(flops)}")
        flops.append(pins[0])
        net = pins[0].findITerm("QN").getNet()
    raise RuntimeError(f"chain {chain} does not end")


def check_chains(block, domains, max_length, tail_exclude):
    for domain in domains.split():
        port, span = domain.split(":")
        first, _, last = span.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            try:
                flops = follow_chain(block, chain)
            except RuntimeError as error:
                result(f"scan chain {chain}", False, str(error))
                continue
            clocks = {clock_port(inst) for inst in flops}
            tail = flops[-1].getName()
            passed = (clocks == {port} and len(flops) <= max_length
                      and not fnmatch.fnmatchcase(tail, tail_exclude))
            result(f"scan chain {chain}", passed,
                   f"{len(flops)} flops on {', '.join(sorted(clocks))}, ends on {tail}")


# ---------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------
def report_utilization(block, units, core, halo):
    row_area = sum(Box(row.getBBox(), units).x1 * 0 + (row.getBBox().dx() * row.getBBox().dy())
                   for row in block.getRows()) / units / units
    cell_area = 0.0
    tap_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight() / units / units
        if master.getName().startswith("TAPCELL"):
            tap_area += area
        elif not SKIPPED_CELLS.match(master.getName()):
            cell_area += area
    share = 100.0 * (cell_area + tap_area) / row_area if row_area else 0.0
    result("utilization", share > 0,
           f"{share:.1f} % of {row_area:.0f} um2 of rows ({cell_area:.0f} um2 of cells)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    block = read_layout(args.def_path)
    units = block.getDbUnitsPerMicron()
    die = Box(block.getDieArea(), units)
    core = Box(block.getCoreArea(), units)
    # Rows are cut at the west SRAMs, so the core's west and east edges
    # follow from its margin, which is the same on every side.
    margin = core.y0 - die.y0
    core.x0 = die.x0 + margin
    core.x1 = die.x1 - margin
    halo = float(os.environ["MACRO_HALO"])

    srams, tiles, tile_boxes = check_macros(block, units, core)
    spine_y0, spine_y1 = check_keepouts(block, units, core, list(srams.values()) + tiles, tile_boxes, halo)
    check_spine(block, units, tile_boxes, spine_y0, spine_y1)
    check_ports(block, units, die, tile_boxes)
    check_layers(block)
    check_chains(block, os.environ["SCAN_DOMAINS"], int(os.environ["SCAN_CHAIN_MAX"]),
                 os.environ["SCAN_TAIL_EXCLUDE"])
    report_utilization(block, units, core, halo)

    print(f"{len(failures)} failed" if failures else "top floorplan: all checks passed")
    sys.exit(1 if failures else 0)


try:
    main()
except Exception as error:
    print(f"FAIL  check could not run: {error}")
    sys.exit(1)
