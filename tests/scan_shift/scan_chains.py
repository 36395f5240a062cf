#!/usr/bin/env python3
"""Chain lengths of a stitched netlist, for the scan shift bench.

The trace only tells the bench which length to expect. The simulation decides whether a
chain shifts, so a chain that the trace cannot follow back to a scan input still runs and
fails there.
"""

import argparse
import os
import re
import sys
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(strip_comments(text))]


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if any(c in "xXzZ" for c in digits):
        bits = "".join(c.lower() * {"b": 1, "o": 3, "h": 4}.get(base, 1) for c in digits)
    else:
        bits = format(int(digits, {"b": 2, "o": 8, "h": 16, "d": 10}[base]), "b")
    size = int(width) if width else len(bits)
    return ["1'b" + bit for bit in bits.rjust(size, "0")[-size:]]


class Parser:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise SyntaxError(f"expected {expected!r}, found {word!r} at token {self.at}")
        self.at += 1
        return word

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return bus_bits(module, word)

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.take()
                    if width:
                        module.ranges[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                module.assigns.append((lhs, rhs))
            elif word in ("supply0", "supply1", "tri", "reg", "parameter", "localparam", "specify"):
                self.skip_statement()
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def bus_bits(module, name):
    width = module.ranges.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_netlist(path):
    parser = Parser(tokens(open(path).read()))
    modules = {}
    try:
        while parser.peek() is not None:
            if parser.take() == "module":
                module = parser.module()
                modules[module.name] = module
    except (SyntaxError, ValueError) as error:
        raise SystemExit(f"{path}: {error}")
    return modules


DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                         r"([\w\s,\\]+?)(?=;|\)|\binput\b|\boutput\b|\binout\b)")


def read_models(paths):
    """Pin directions and widths of every module in the model sources."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"no model file {path}")
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for direction, msb, lsb, names in DECLARATION.findall(match.group(2)):
                for name in names.replace("\n", " ").split(","):
                    name = name.strip()
                    if name:
                        pins[name] = (direction, (int(msb), int(lsb)) if msb else None)
            cells[match.group(1)] = pins
    return cells


def pin_bits(pin, width):
    if width is None:
        return [pin]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]


class Design:
    """Driver map of one module, with block modules traced on their own."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.driver = {}
        self.connection = {}
        for lhs, rhs in module.assigns:
            for target, source in zip(lhs, rhs):
                self.driver[target] = ("assign", source)
        for cell, name, pins in module.instances:
            directions = cells[cell]
            for pin, bits in pins.items():
                if pin not in directions:
                    raise SystemExit(f"{module.name}: instance {name} of {cell} has no pin {pin}")
                direction, width = directions[pin]
                names = pin_bits(pin, width)
                if bits and len(bits) != len(names):
                    raise SystemExit(f"{module.name}: instance {name} pin {pin} joins {len(bits)} bits to {len(names)}")
                for pin_bit, net in zip(names, bits):
                    self.connection[(name, pin_bit)] = net
                    if direction == "output" and not net.startswith("1'b"):
                        self.driver[net] = ("cell", cell, name, pin_bit)
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in bus_bits(module, port):
                    self.driver[bit] = ("port", bit)
        self.clock_roots = {}

    def source(self, net):
        """The cell, port or constant behind a net, past assigns."""
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("constant", net)
            if net in seen:
                return ("loop", net)
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net)
            if driver[0] != "assign":
                return driver
            net = driver[1]

    def clock_root(self, net):
        """Port that clocks a flop, through buffers, inverters and clock gates, and whether a gate was passed."""
        if net in self.clock_roots:
            return self.clock_roots[net]
        start = net
        gated = False
        for _ in range(10000):
            driver = self.source(net)
            if driver[0] == "port":
                root = driver[1]
                break
            if driver[0] != "cell":
                root = f"{driver[0]} {driver[1]}"
                break
            _, cell, name, pin = driver
            inputs = [p for p, (direction, _) in self.cells[cell].items() if direction == "input"]
            if cell.startswith("ICG"):
                gated = True
                net = self.connection.get((name, "CLK"), "unconnected")
            elif len(inputs) == 1 and cell not in self.blocks:
                net = self.connection.get((name, inputs[0]), "unconnected")
            else:
                root = f"{cell} {name}"
                break
        else:
            root = f"a loop at {start}"
        self.clock_roots[start] = root, gated
        return root, gated

    def chain(self, output):
        """Follow a chain back from an output bit to where it starts."""
        chain = Chain()
        net = output
        seen = set()
        while True:
            if net in seen:
                chain.start = f"a loop at {net}"
                return chain
            seen.add(net)
            driver = self.source(net)
            if driver[0] != "cell":
                chain.start = driver[1] if driver[0] == "port" else f"{driver[0]} {driver[1]}"
                return chain
            _, cell, name, pin = driver
            pins = self.cells[cell]
            inputs = [p for p, (direction, _) in pins.items() if direction == "input"]
            if cell in self.blocks:
                inner = self.blocks[cell].get(pin)
                if inner is None:
                    chain.start = f"{name}/{pin}, not a scan output of {cell}"
                    return chain
                chain.flops += inner.flops
                chain.inverters += inner.inverters
                chain.gated += inner.gated
                chain.members += [f"{name}/{member}" for member in inner.members]
                for clock in inner.clocks:
                    connected = self.connection.get((name, clock))
                    chain.clocks.add(self.clock_root(connected)[0] if connected else f"{name}/{clock} open")
                if (name, inner.start) not in self.connection:
                    chain.start = f"{name}/{inner.start}"
                    return chain
                net = self.connection[(name, inner.start)]
            elif "SI" in pins and pin == "QN":
                chain.flops += 1
                chain.members.append(name)
                root, gated = self.clock_root(self.connection.get((name, "CLK"), "unconnected"))
                chain.clocks.add(root)
                chain.gated += gated
                net = self.connection.get((name, "SI"), "unconnected")
            elif len(inputs) == 1 and cell.startswith(("BUF", "HB", "INV", "CKINV")):
                chain.inverters += "INV" in cell
                net = self.connection.get((name, inputs[0]), "unconnected")
            else:
                chain.start = f"{cell} {name}/{pin}"
                return chain


@dataclass
class Chain:
    flops: int = 0
    inverters: int = 0
    gated: int = 0
    clocks: set = field(default_factory=set)
    members: list = field(default_factory=list)
    start: str = ""


def scan_outputs(module):
    if module.ports.get("scan_out") != "output" or "scan_out" not in module.ranges:
        raise SystemExit(f"{module.name} has no scan_out bus")
    return sorted(bus_bits(module, "scan_out"), key=lambda bit: int(bit[len("scan_out["):-1]))


def trace(module, cells, blocks):
    design = Design(module, cells, blocks)
    return {bit: design.chain(bit) for bit in scan_outputs(module)}


def scan_flops(module, cells, block_flops):
    count = 0
    for cell, _, _ in module.instances:
        if cell in block_flops:
            count += block_flops[cell]
        elif "SI" in cells[cell] and cells[cell].get("QN", ("",))[0] == "output":
            count += 1
    return count


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|SRAM)$")


class Cells(dict):
    """Pin directions by cell, with other threshold flavours taken from the regular model."""

    def __init__(self, models):
        super().__init__(models)
        self.models = models
        self.shimmed = set()

    def __missing__(self, cell):
        regular = FLAVOUR.sub("_ASAP7_75t_R", cell)
        if regular in self.models:
            self.shimmed.add(cell)
            pins = self.models[regular]
        elif PHYSICAL.match(cell):
            self.shimmed.add(cell)
            pins = {}
        else:
            raise SystemExit(f"no model for cell {cell}")
        self[cell] = pins
        return pins

    def shims(self):
        lines = []
        for cell in sorted(self.shimmed):
            pins = self[cell]
            if not pins:
                lines += [f"module {cell};", "endmodule", ""]
                continue
            regular = FLAVOUR.sub("_ASAP7_75t_R", cell)
            lines.append(f"module {cell} ({', '.join(pins)});")
            for pin, (direction, width) in pins.items():
                lines.append(f"  {direction} {'[%d:%d] ' % width if width else ''}{pin};")
            lines += [f"  {regular} u_cell ({', '.join(f'.{pin}({pin})' for pin in pins)});", "endmodule", ""]
        return "\n".join(lines)


def main():
    arguments = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    arguments.add_argument("--netlist", required=True, help="netlist whose scan ports the bench drives")
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--block", action="append", default=[], help="netlist of a block instantiated in the top")
    arguments.add_argument("--models", nargs="+", required=True, help="cell and macro model sources")
    arguments.add_argument("--chains", required=True, help="SystemVerilog package with the chain lengths")
    arguments.add_argument("--cells", required=True, help="wrappers for cells without a model")
    arguments.add_argument("--report", required=True, help="text table of the chains")
    options = arguments.parse_args()

    cells = Cells(read_models(options.models))
    blocks = {}
    block_flops = {}
    for path in options.block:
        for name, module in read_netlist(path).items():
            blocks[name] = trace(module, cells, {})
            block_flops[name] = scan_flops(module, cells, {})
            cells[name] = {port: (direction, module.ranges.get(port)) for port, direction in module.ports.items()}

    modules = read_netlist(options.netlist)
    if options.top not in modules:
        raise SystemExit(f"{options.netlist} has no module {options.top}")
    chains = trace(modules[options.top], cells, blocks)
    if not chains:
        raise SystemExit(f"{options.top} has no scan_out port")

    lengths = []
    rows = []
    for index, (output, chain) in enumerate(chains.items()):
        if output != f"scan_out[{index}]":
            raise SystemExit(f"scan outputs are not numbered from 0: {output}")
        lengths.append(chain.flops)
        rows.append(f"{index:>5} {chain.flops:>6} {'odd' if chain.flops % 2 else 'even':>6} {chain.inverters:>9} "
                    f"{chain.gated:>6}  {','.join(sorted(chain.clocks)) or '-':<6} {chain.start}")

    with open(options.chains, "w") as out:
        out.write("package scan_chains;\n")
        out.write(f"  localparam int COUNT = {len(lengths)};\n")
        out.write(f"  localparam int FLOPS = {scan_flops(modules[options.top], cells, block_flops)};\n")
        out.write(f"  localparam int LONGEST = {max(lengths)};\n")
        out.write(f"  localparam int LENGTH [COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        starts = ", ".join('"' + chain.start.replace("\\", "\\\\").replace('"', '\\"') + '"' for chain in chains.values())
        out.write(f"  localparam string START [COUNT] = '{{{starts}}};\n")
        out.write("endpackage\n")
    with open(options.cells, "w") as out:
        out.write(cells.shims())
    with open(options.report, "w") as out:
        out.write(f"{'chain':>5} {'flops':>6} {'parity':>6} {'inverters':>9} {'gated':>6}  {'clock':<6} start\n")
        out.write("\n".join(rows) + "\n")
    sys.stdout.write(open(options.report).read())


if __name__ == "__main__":
    main()
