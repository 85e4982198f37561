#!/usr/bin/env python3
# =====================================================================
# check_floorplan.py
# Placed design against floorplan and scan targets
# =====================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------
# From the specification's floorplan and test sections. Utilisation is
# held at placement to the routed target, since the clock tree and
# repair still add cells.
TARGETS = {
    "tfo_tile": {
        "aspect":          (1.9, 2.1),
        "utilisation":     (45.0, 58.0),
        "pin_edge":        "bottom",
        "pin_layer":       "M5",
        "supply_layer":    "M6",
        "top_layer":       "M6",
        "slvt_share":      25.0,
        "chains":          3,
        "chain_length":    2000,
        "enable_fanout":   64,
        "pin_order":       "floorplan/tile_pin_order.txt",
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# ---------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    xs, ys, xe, ye = [], [], [], []
    for x, y, count_x, count_y, step_x, step_y in rows:
        xs.append(int(x))
        ys.append(int(y))
        xe.append(int(x) + int(count_x) * int(step_x))
        ye.append(int(y) + max(int(count_y) * int(step_y), 1))
    row_height = min(int(a) - int(b) for a, b in zip(sorted(ys)[1:], sorted(ys))) if len(ys) > 1 else 0
    design["core"] = [min(xs), min(ys), max(xe), max(ys) + row_height] if rows else die

    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        design["components"][words[1]] = words[2]

    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
        use = re.search(r"\+ USE (\w+)", statement)
        if use:
            pin["use"] = use.group(1)
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            turn = ORIENTATIONS[place.group(3)]
            for layer in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                left, bottom, right, top = (int(v) for v in layer.groups()[1:])
                corners = [turn(left, bottom), turn(right, top)]
                box = [x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                       x + max(c[0] for c in corners), y + max(c[1] for c in corners)]
                pin["shapes"].append((layer.group(1), box))
        design["pins"][pin["name"]] = pin

    design["nets"] = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)
    return design


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, text):
        print("%s: %s" % ("pass" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


# Single-input cells that a chain or the scan enable may pass through:
# buffers, hold buffers and inverters, the clock-style inverters that
# repair also uses among them.
PASS_THROUGH = re.compile(r"(CK)?(BUF|HB|INV)")
INVERTER = re.compile(r"(CK)?INV")


def check_outline(design, targets, sizes, report):
    left, bottom, right, top = design["die"]
    aspect = (right - left) / (top - bottom)
    low, high = targets["aspect"]
    report.result(low <= aspect <= high, "outline %.3f x %.3f um, aspect %.2f (%.1f to %.1f)" % (
        (right - left) / design["dbu"], (top - bottom) / design["dbu"], aspect, low, high))


def check_utilisation(design, targets, sizes, report):
    area = 0.0
    missing = set()
    for master in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master]
    report.result(not missing, "cell sizes known for every master%s" % (
        "" if not missing else ", missing " + " ".join(sorted(missing)[:5])))
    left, bottom, right, top = design["core"]
    core = (right - left) * (top - bottom) / design["dbu"] ** 2
    share = 100.0 * area / core
    low, high = targets["utilisation"]
    report.result(low <= share <= high, "utilisation %.1f %% of a %.0f um2 core (%.0f to %.0f %%)" % (share, core, low, high))


def check_pins(design, targets, sizes, report):
    order = []
    with open(targets["pin_order"]) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            port, width = words[0], int(words[1])
            order += [port] if width == 1 else ["%s[%d]" % (port, bit) for bit in range(width)]

    left, bottom, right, top = design["die"]
    edges = {"bottom": lambda box: box[1] == bottom, "top": lambda box: box[3] == top,
             "left": lambda box: box[0] == left, "right": lambda box: box[2] == right}
    on_edge = edges[targets["pin_edge"]]

    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.result(sorted(signals) == sorted(order), "signal pins are exactly those of %s" % targets["pin_order"])

    wrong_edge = [name for name, pin in signals.items() if not pin["shapes"] or not all(on_edge(box) for _, box in pin["shapes"])]
    report.result(not wrong_edge, "every signal pin on the %s edge%s" % (
        targets["pin_edge"], "" if not wrong_edge else ", not " + " ".join(sorted(wrong_edge)[:5])))

    wrong_layer = [name for name, pin in signals.items() if any(layer != targets["pin_layer"] for layer, _ in pin["shapes"])]
    report.result(not wrong_layer, "every signal pin on %s%s" % (
        targets["pin_layer"], "" if not wrong_layer else ", not " + " ".join(sorted(wrong_layer)[:5])))

    along = 0 if targets["pin_edge"] in ("bottom", "top") else 1
    placed = [name for name in order if name in signals and signals[name]["shapes"]]
    placed.sort(key=lambda name: signals[name]["shapes"][0][1][along])
    report.result(placed == order, "signal pins in the written order from west to east")

    supplies = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    layers = {layer for pin in supplies for layer, _ in pin["shapes"]}
    report.result(bool(supplies) and layers == {targets["supply_layer"]},
                  "supply pins on %s only (%s)" % (targets["supply_layer"], " ".join(sorted(layers)) or "none"))


def check_layers(design, targets, sizes, report):
    lowest = os.environ.get("MIN_ROUTING_LAYER", "")
    highest = os.environ.get("MAX_ROUTING_LAYER", "")
    known = lowest in LAYER_ORDER and highest in LAYER_ORDER
    report.result(known and LAYER_ORDER.index(highest) <= LAYER_ORDER.index(targets["top_layer"])
                  and LAYER_ORDER.index(lowest) < LAYER_ORDER.index(highest),
                  "routing layers %s to %s, up to %s" % (lowest or "?", highest or "?", targets["top_layer"]))


def check_threshold_mix(design, targets, sizes, report):
    cells = [master for master in design["components"].values()
             if not master.startswith(("FILLER", "DECAP", "TAPCELL"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    report.result(share <= targets["slvt_share"], "SLVT %.1f %% of %d cells (at most %.0f %%)" % (
        share, len(cells), targets["slvt_share"]))


def check_chains(design, targets, sizes, report):
    pins_on = defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pins_on[net].append((inst, pin))
            net_of[(inst, pin)] = net
    masters = design["components"]
    flops = {inst for inst, master in masters.items() if master.startswith("SDF")}
    plain = [inst for inst, master in masters.items() if master.startswith(("DFF", "DHL", "DLL", "ASYNC"))]
    report.result(not plain, "every register is a scan flop%s" % ("" if not plain else ", not " + " ".join(plain[:5])))

    def successors(net, chain):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in pins_on[current]:
                if inst == "PIN" and pin == "scan_out[%d]" % chain:
                    found.append(("PIN", pin))
                elif inst in flops and pin == "SI":
                    found.append((inst, pin))
                elif inst != "PIN" and PASS_THROUGH.match(masters.get(inst, "")) and pin == "A":
                    queue.append(net_of.get((inst, "Y")))
        return found

    tail_exclude = os.environ.get("SCAN_TAIL_EXCLUDE", "")
    on_chain = set()
    count = 0
    while "scan_in[%d]" % count in design["pins"]:
        chain = count
        count += 1
        start = net_of.get(("PIN", "scan_in[%d]" % chain))
        walk, step, problem = [], successors(start, chain) if start else [], ""
        while True:
            if len(step) != 1:
                problem = "%d successors after %s" % (len(step), walk[-1] if walk else "scan_in")
                break
            inst, pin = step[0]
            if inst == "PIN":
                break
            if inst in on_chain:
                problem = "%s is met twice" % inst
                break
            walk.append(inst)
            on_chain.add(inst)
            step = successors(net_of.get((inst, "QN")), chain)
        report.result(not problem and len(walk) <= targets["chain_length"],
                      "chain %d holds %d flops (at most %d)%s" % (chain, len(walk), targets["chain_length"],
                                                                 ", " + problem if problem else ""))
        if walk and tail_exclude:
            last = walk[-1].replace("\\", "")
            report.result(not fnmatch.fnmatchcase(last, tail_exclude),
                          "chain %d ends on %s, no synchronizer's first stage" % (chain, last))
    report.result(count == targets["chains"], "%d scan chains (%d)" % (count, targets["chains"]))
    stray = sorted(flops - on_chain)
    report.result(not stray, "every scan flop on a chain%s" % (
        "" if not stray else ", %d not, such as %s" % (len(stray), stray[0])))


def check_scan_enable(design, targets, sizes, report):
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    masters = design["components"]

    reached, widest = {}, 0
    queue = [(net_of.get(("PIN", "scan_en")), False)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        sinks = [term for term in design["nets"][net] if term[0] != "PIN"]
        widest = max(widest, len(sinks))
        for inst, pin in sinks:
            master = masters.get(inst, "")
            if pin == "SE":
                reached[inst] = inverted
            elif pin == "A" and PASS_THROUGH.match(master):
                queue.append((net_of.get((inst, "Y")), inverted != bool(INVERTER.match(master))))

    enabled = [inst for inst, master in masters.items() if master.startswith(("SDF", "ICG"))]
    missing = [inst for inst in enabled if inst not in reached]
    inverted = [inst for inst, flag in reached.items() if flag]
    report.result(not missing and not inverted, "scan_en reaches the SE pin of all %d flops and clock gates%s" % (
        len(enabled), "" if not (missing or inverted) else ", not " + " ".join((missing + inverted)[:3])))
    report.result(widest <= targets["enable_fanout"], "scan_en is buffered, at most %d loads a net (%d)" % (
        widest, targets["enable_fanout"]))


# The top level adds its keep-outs, macro orientations and channel widths
# to its own list.
LEVEL_CHECKS = {
    "tfo_tile": [check_outline, check_utilisation, check_pins, check_layers, check_threshold_mix, check_chains,
                 check_scan_enable],
}


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=os.environ.get("SC_LEF", "").split())
    args = parser.parse_args()

    targets = TARGETS[args.level]
    report = Report()
    try:
        design = read_def(args.def_path)
        sizes = read_lef_sizes(args.lef)
    except (OSError, AttributeError, ValueError) as error:
        print("FAIL: cannot read the layout: %s" % error)
        return 1

    for check in LEVEL_CHECKS[args.level]:
        check(design, targets, sizes, report)

    print("floorplan checks: %s" % ("passed" if not report.failures else "%d failed" % report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
