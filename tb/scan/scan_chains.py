#!/usr/bin/env python3
# =====================================================================
# scan_chains.py
# Chain lengths and shift bench sources from a netlist
# =====================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from netlist_sim import NetlistError, base_cell, write_sources  # noqa: E402


class Chain:
    """One chain as traced from its scan input."""

    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = False
        self.segments = []
        self.flops = []
        self.domains = set()


class Nets:
    """Connectivity of one module, with nets joined through assigns."""

    def __init__(self, module, cells, blocks, macros):
        self.module = module
        self.parent = {}
        for target, source in module.assigns:
            for left, right in zip(module.bits(target), module.bits(source)):
                self.join(left, right)

        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        self.drivers = {}
        self.ports = {}
        for port, direction in module.direction.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    self.ports[self.find(bit)] = bit
        for instance in module.instances:
            if instance.cell in macros:
                continue
            block = blocks.get(instance.cell)
            cell = None if block else base_cell(instance.cell, cells)
            if block is None and cell is None:
                raise NetlistError(f"no model or netlist for cell {instance.cell} ({instance.name})")
            for pin, expression in instance.pins.items():
                if expression is None:
                    continue
                bits = module.bits(expression)
                names = block.pin_bits(pin) if block else [pin]
                if len(names) != len(bits):
                    raise NetlistError(f"{instance.name}.{pin} has {len(bits)} bits, the cell {len(names)}")
                outputs = block.outputs if block else cell.outputs
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    if name.split("[")[0] in outputs:
                        self.outputs[(instance.name, name)] = net
                        self.drivers[net] = (instance, name)
                    else:
                        self.inputs[(instance.name, name)] = net
                        self.loads.setdefault(net, []).append((instance, name))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


def clock_root(nets, net, cells, blocks):
    """The port that clocks a net, through buffers, inverters and clock gates."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in nets.ports:
            return nets.ports[net]
        if net not in nets.drivers:
            return f"undriven net {net}"
        instance, _ = nets.drivers[net]
        cell = None if instance.cell in blocks else base_cell(instance.cell, cells)
        if cell is not None and cell.kind in ("buffer", "inverter"):
            net = nets.inputs.get((instance.name, cell.inputs[0]))
        elif cell is not None and cell.kind == "clock_gate":
            net = nets.inputs.get((instance.name, "CLK"))
        else:
            return f"logic at {instance.name}"
    return f"a loop at net {net}"


class Block:
    """A hardened block seen from the level above: its chains and pins."""

    def __init__(self, module, chains, in_port, out_port):
        self.module = module
        self.outputs = {name for name, direction in module.direction.items() if direction == "output"}
        self.chains = {f"{in_port}[{chain.index}]": (f"{out_port}[{chain.index}]", chain) for chain in chains}

    def pin_bits(self, pin):
        return self.module.port_bits(pin)


# =====================================================================
# Tracing
# =====================================================================

def next_stops(nets, net, ends, cells, blocks):
    """Every flop, block chain or scan output that a net reaches through buffers."""
    stops = []
    stack = [(net, False)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ends:
            stops.append(("port", ends[current], inverted))
        for instance, pin in nets.loads.get(current, []):
            block = blocks.get(instance.cell)
            if block:
                if pin in block.chains:
                    stops.append(("block", (instance, pin), inverted))
                continue
            cell = base_cell(instance.cell, cells)
            if cell.kind == "scan_flop" and pin == "SI":
                stops.append(("flop", instance, inverted))
            elif cell.kind in ("buffer", "inverter") and pin == cell.inputs[0]:
                output = nets.outputs.get((instance.name, cell.outputs[0]))
                if output is not None:
                    stack.append((output, inverted ^ (cell.kind == "inverter")))
    return stops


def trace(module, cells, blocks, macros, in_port, out_port):
    nets = Nets(module, cells, blocks, macros)
    starts = module.port_bits(in_port)
    ends = {nets.find(bit): int(bit.split("[")[1].rstrip("]")) for bit in module.port_bits(out_port)}
    if len(starts) != len(ends):
        raise NetlistError(f"{module.name}: {len(starts)} scan inputs against {len(ends)} scan outputs")

    chains = []
    visited = set()
    used_blocks = set()
    for bit in sorted(starts, key=lambda name: int(name.split("[")[1].rstrip("]"))):
        chain = Chain(int(bit.split("[")[1].rstrip("]")))
        net = nets.find(bit)
        while True:
            stops = next_stops(nets, net, ends, cells, blocks)
            if not stops:
                raise NetlistError(f"{module.name}: chain {chain.index} stops at net {net} "
                                   f"after {chain.length} flops")
            if len(stops) > 1:
                names = ", ".join(describe(stop) for stop in stops)
                raise NetlistError(f"{module.name}: chain {chain.index} forks at net {net} into {names}")
            kind, target, inverted = stops[0]
            chain.inverted ^= inverted

            if kind == "port":
                if target != chain.index:
                    raise NetlistError(f"{module.name}: chain {chain.index} ends at {out_port}[{target}]")
                break

            if kind == "flop":
                if target.name in visited:
                    raise NetlistError(f"{module.name}: chain {chain.index} meets flop {target.name} twice")
                visited.add(target.name)
                cell = base_cell(target.cell, cells)
                chain.length += 1
                chain.flops.append(target.name)
                chain.domains.add(clock_root(nets, nets.inputs.get((target.name, "CLK")), cells, blocks))
                chain.inverted ^= "QN" in cell.outputs
                output_pin = "QN" if "QN" in cell.outputs else "Q"
                net = nets.outputs.get((target.name, output_pin))
                if net is None:
                    raise NetlistError(f"{module.name}: chain {chain.index} ends at flop {target.name}, "
                                       f"whose {output_pin} is open")
                continue

            instance, pin = target
            if (instance.name, pin) in used_blocks:
                raise NetlistError(f"{module.name}: chain {chain.index} enters {instance.name}.{pin} again")
            used_blocks.add((instance.name, pin))
            out_pin, inner = blocks[instance.cell].chains[pin]
            chain.length += inner.length
            chain.inverted ^= inner.inverted
            chain.segments.append(f"{instance.name}.{pin}")
            for domain in inner.domains:
                chain.domains.add(clock_root(nets, nets.inputs.get((instance.name, domain)), cells, blocks))
            net = nets.outputs.get((instance.name, out_pin))
            if net is None:
                raise NetlistError(f"{module.name}: {instance.name}.{out_pin} is open")
        if chain.length == 0:
            raise NetlistError(f"{module.name}: chain {chain.index} holds no flop")
        if len(chain.domains) != 1:
            raise NetlistError(f"{module.name}: chain {chain.index} is clocked from "
                               f"{' and '.join(sorted(chain.domains))}")
        chains.append(chain)

    flops = [instance.name for instance in module.instances
             if instance.cell not in blocks and instance.cell not in macros
             and base_cell(instance.cell, cells).kind == "scan_flop"]
    unchained = [name for name in flops if name not in visited]
    if unchained:
        raise NetlistError(f"{module.name}: {len(unchained)} scan flops on no chain, such as {unchained[0]}")
    return chains


def describe(stop):
    kind, target, _ = stop
    if kind == "port":
        return f"scan output {target}"
    if kind == "flop":
        return f"flop {target.name}"
    return f"{target[0].name}.{target[1]}"


# =====================================================================
# Bench sources
# =====================================================================

def module_name(path):
    match = re.search(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE)
    if match is None:
        raise NetlistError(f"{path} holds no module")
    return match.group(1)


def write_package(chains, path):
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverted = ", ".join(f"1'b{int(chain.inverted)}" for chain in chains)
    longest = max(chain.length for chain in chains)
    Path(path).write_text(
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS     = {len(chains)};\n"
        f"  localparam int MAX_LENGTH = {longest};\n"
        f"  localparam int LENGTH   [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        "endpackage\n")


def write_harness(module, clocks, in_port, out_port, path):
    missing = [clock for clock in clocks if clock not in module.direction]
    if missing:
        raise NetlistError(f"{module.name} has no clock port {missing[0]}")
    bus = f"[{len(module.port_bits(in_port)) - 1}:0]"
    blank = " " * len(bus)
    lines = [
        "module scan_harness (",
        f"  input  logic {blank} shift_clk,",
        f"  input  logic {blank} scan_en,",
        f"  input  logic {bus} scan_in,",
        f"  output logic {bus} scan_out",
        ");",
        "",
        f"  {module.name} u_dut (",
    ]
    connections = []
    for port in module.ports:
        if port in clocks:
            source = "shift_clk"
        elif port in ("scan_en", in_port, out_port):
            source = port
        elif module.direction[port] == "input":
            source = "'0"
        else:
            source = ""
        connections.append(f"    .{port} ({source})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_report(levels, path):
    lines = []
    for name, chains in levels:
        lines.append(f"{name}: {len(chains)} chains, {sum(chain.length for chain in chains)} flops")
        for chain in chains:
            through = f" through {', '.join(chain.segments)}" if chain.segments else ""
            polarity = "inverted" if chain.inverted else "true"
            domain = next(iter(chain.domains))
            line = f"  chain {chain.index:2d}  {domain:12s}  length {chain.length:5d}  {polarity:8s}{through}"
            lines.append(line.rstrip())
        lengths = [chain.length for chain in chains]
        print(f"{name}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist for the shift bench.")
    parser.add_argument("--netlist", required=True, help="netlist of the level under test")
    parser.add_argument("--top", required=True, help="module of the level under test")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=NETLIST of a hardened block inside it")
    parser.add_argument("--macro", action="append", default=[],
                        help="model of a macro that holds no chain, such as an SRAM")
    parser.add_argument("--clock", action="append", required=True, help="clock port, shifted at 5 ns")
    parser.add_argument("--models", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--bench", required=True, help="bench source")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    in_port, out_port = "scan_in", "scan_out"
    output = Path(arguments.out)
    try:
        block_files = dict(item.split("=", 1) for item in arguments.block)
        netlists = list(block_files.values()) + [arguments.netlist]
        harness = output / "scan_harness.sv"
        package = output / "scan_chains_pkg.sv"
        macros = {module_name(path) for path in arguments.macro}
        sources = arguments.macro + [package, harness, arguments.bench]
        parsed, cells = write_sources(netlists, arguments.models, sources, output)

        levels = []
        blocks = {}
        for (name, path), modules in zip(block_files.items(), parsed):
            if name not in modules:
                raise NetlistError(f"{path} holds no module {name}")
            chains = trace(modules[name], cells, {}, macros, in_port, out_port)
            blocks[name] = Block(modules[name], chains, in_port, out_port)
            levels.append((name, chains))

        if arguments.top not in parsed[-1]:
            raise NetlistError(f"{arguments.netlist} holds no module {arguments.top}")
        module = parsed[-1][arguments.top]
        chains = trace(module, cells, blocks, macros, in_port, out_port)
        levels.append((arguments.top, chains))

        write_package(chains, package)
        write_harness(module, arguments.clock, in_port, out_port, harness)
        write_report(levels, output / "chains.txt")
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
