#!/usr/bin/env python3
# =====================================================================
# netlist_sim.py
# Netlist reader and source lists for gate-level benches
# =====================================================================

import argparse
import re
import sys
from pathlib import Path

# =====================================================================
# Netlist reader
# =====================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri",
                "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    # Bits of an expression, most significant first
    def bits(self, expression):
        kind = expression[0]
        if kind == "ref":
            name = expression[1]
            if self.range.get(name) is None:
                return [name]
            msb, lsb = self.range[name]
            return [f"{name}[{index}]" for index in span(msb, lsb)]
        if kind == "bit":
            return [f"{expression[1]}[{expression[2]}]"]
        if kind == "range":
            return [f"{expression[1]}[{index}]" for index in span(expression[2], expression[3])]
        if kind == "concat":
            return [bit for item in expression[1] for bit in self.bits(item)]
        if kind == "repeat":
            return expression[1] * self.bits(expression[2])
        if kind == "const":
            return constant_bits(expression[1])
        raise NetlistError(f"unknown expression {expression}")

    def port_bits(self, name):
        return self.bits(("ref", name))


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> index) & 1}" for index in range(31, -1, -1)]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        number = int(digits)
        bits = [str((number >> index) & 1) for index in range(width - 1, -1, -1)]
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend((digit if digit != "?" else "z") * per_digit)
            else:
                bits.extend(format(int(digit, base), f"0{per_digit}b"))
        bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text, source):
        self.source = source
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            self.tokens.append((kind, match.group()))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def next(self):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.source}: unexpected end of text")
        self.position += 1
        return token

    def accept(self, text):
        if self.peek()[1] == text:
            self.position += 1
            return True
        return False

    def expect(self, text):
        token = self.next()
        if token[1] != text:
            raise NetlistError(f"{self.source}: expected '{text}', found '{token[1]}'")
        return token

    def number(self):
        kind, text = self.next()
        if kind != "number":
            raise NetlistError(f"{self.source}: expected a number, found '{text}'")
        return int(text)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, text = self.next()
            if text == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.next()[1])
        if self.accept("#"):
            self.skip_group()
        if self.accept("("):
            while not self.accept(")"):
                kind, text = self.next()
                if kind in ("name", "escaped") and text not in DECLARATIONS:
                    module.ports.append(text)
        self.expect(";")

        while True:
            kind, text = self.next()
            if text == "endmodule":
                return module
            if text in DECLARATIONS:
                self.declaration(module, text)
            elif text == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module, text)
            elif text == ";":
                continue
            else:
                raise NetlistError(f"{self.source}: unexpected '{text}' in module {module.name}")

    def declaration(self, module, keyword):
        direction = keyword if keyword in ("input", "output", "inout") else None
        bit_range = None
        while True:
            kind, text = self.peek()
            if text in DECLARATIONS or text == "signed":
                self.next()
            elif text == "[":
                self.next()
                msb = self.number()
                self.expect(":")
                lsb = self.number()
                self.expect("]")
                bit_range = (msb, lsb)
            else:
                break
        while True:
            name = self.next()[1]
            if direction:
                module.direction[name] = direction
            if bit_range is not None or name not in module.range:
                module.range[name] = bit_range
            if self.accept("="):
                module.assigns.append((("ref", name), self.expression()))
            if self.accept(";"):
                return
            self.expect(",")

    def assign(self, module):
        while True:
            target = self.expression()
            self.expect("=")
            module.assigns.append((target, self.expression()))
            if self.accept(";"):
                return
            self.expect(",")

    def instance(self, module, cell):
        if self.accept("#"):
            self.skip_group()
        name = self.next()[1]
        self.expect("(")
        pins = {}
        if not self.accept(")"):
            while True:
                if not self.accept("."):
                    raise NetlistError(f"{self.source}: instance {name} connects by position")
                pin = self.next()[1]
                self.expect("(")
                pins[pin] = None if self.peek()[1] == ")" else self.expression()
                self.expect(")")
                if self.accept(")"):
                    break
                self.expect(",")
        self.expect(";")
        module.instances.append(Instance(cell, name, pins))

    def expression(self):
        kind, text = self.next()
        if text == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression()
                self.expect("}")
                return ("repeat", count, inner)
            items = [self.expression()]
            while self.accept(","):
                items.append(self.expression())
            self.expect("}")
            return ("concat", items)
        if kind == "number":
            return ("const", text)
        if kind in ("name", "escaped"):
            if self.accept("["):
                msb = self.number()
                if self.accept(":"):
                    lsb = self.number()
                    self.expect("]")
                    return ("range", text, msb, lsb)
                self.expect("]")
                return ("bit", text, msb)
            return ("ref", text)
        raise NetlistError(f"{self.source}: unexpected '{text}' in an expression")

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            text = self.next()[1]
            depth += {"(": 1, ")": -1}.get(text, 0)


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(text, str(path)).modules()


# =====================================================================
# Cell models
# =====================================================================

MODEL = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.DOTALL | re.MULTILINE)
MODEL_PORT = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)
GATE = re.compile(r"^\s*(and|or|nand|nor|xor|xnor|buf|not|altos_\w+)\s*\(([^)]*)\)\s*;", re.MULTILINE)


class Cell:
    """Pins of one library cell, and its kind where the chain tracer needs it."""

    def __init__(self, name, ports, inputs, outputs, kind):
        self.name = name
        self.ports = ports
        self.inputs = inputs
        self.outputs = outputs
        self.kind = kind


def read_models(paths):
    cells = {}
    for path in paths:
        for match in MODEL.finditer(Path(path).read_text()):
            name, header, body = match.groups()
            ports = [port.strip() for port in header.split(",") if port.strip()]
            inputs, outputs = [], []
            for direction, names in MODEL_PORT.findall(body):
                target = inputs if direction == "input" else outputs
                target.extend(name.strip() for name in names.split(","))
            function = body.split("specify")[0]
            gates = GATE.findall(function)
            kind = None
            if len(gates) == 1 and gates[0][0] in ("buf", "not") and len(inputs) == 1 and len(outputs) == 1:
                kind = "buffer" if gates[0][0] == "buf" else "inverter"
            elif "SI" in inputs and "SE" in inputs and set(outputs) & {"Q", "QN"}:
                kind = "scan_flop"
            elif "CLK" in inputs and outputs == ["GCLK"]:
                kind = "clock_gate"
            cells[name] = Cell(name, ports, inputs, outputs, kind)
    return cells


# Threshold flavours share the regular-Vt model, since the kit ships
# behavioural Verilog for RVT only
FLAVOUR = re.compile(r"^(.*_ASAP7_75t)_(L|SL)$")


def base_cell(name, cells):
    match = FLAVOUR.match(name)
    if match and f"{match.group(1)}_R" in cells:
        return cells[f"{match.group(1)}_R"]
    return cells.get(name)


def write_flavours(cell_names, cells, path):
    lines = ["// Threshold flavours mapped onto the kit's RVT models", ""]
    for name in sorted(cell_names):
        match = FLAVOUR.match(name)
        if not match or name in cells:
            continue
        model = cells.get(f"{match.group(1)}_R")
        if model is None:
            raise NetlistError(f"no model for {name}")
        lines.append(f"module {name} ({', '.join(model.ports)});")
        for pin in model.inputs:
            lines.append(f"  input {pin};")
        for pin in model.outputs:
            lines.append(f"  output {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in model.ports)
        lines.append(f"  {model.name} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def model_files(model_dir):
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise NetlistError(f"no cell models in {model_dir}")
    return [str(path) for path in files] + [str(Path(model_dir) / "empty.v")]


def used_cells(modules):
    defined = set()
    for module_set in modules:
        defined.update(module_set)
    names = set()
    for module_set in modules:
        for module in module_set.values():
            names.update(instance.cell for instance in module.instances)
    return names - defined


# =====================================================================
# Source lists
# =====================================================================

def write_sources(netlists, model_dir, extra, output_dir):
    """Flavour models and the source list for a set of netlists."""
    output_dir = Path(output_dir)
    output_dir.mkdir(parents=True, exist_ok=True)
    models = model_files(model_dir)
    cells = read_models(models)
    parsed = [read_netlist(path) for path in netlists]

    flavours = output_dir / "cell_flavours.v"
    write_flavours(used_cells(parsed), cells, flavours)

    sources = models + [str(flavours.resolve())] + [str(Path(path).resolve()) for path in netlists]
    sources += [str(Path(path).resolve()) for path in extra]
    (output_dir / "sources.f").write_text("\n".join(sources) + "\n")
    return parsed, cells


def main():
    parser = argparse.ArgumentParser(description="Write the source list of a gate-level bench.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, lowest level first")
    parser.add_argument("--models", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--source", action="append", default=[], help="further source, such as a bench")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()
    try:
        write_sources(arguments.netlist, arguments.models, arguments.source, arguments.out)
    except (NetlistError, OSError) as error:
        print(f"netlist_sim: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
