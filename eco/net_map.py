#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry named signals of its RTL.

Synthesis keeps register names but not the names of the logic between them, so an ECO
on the routed database finds the nets it taps by their function. Both designs are
simulated on the same random values at every register output, input port and block
output, and a net of the netlist stands for an RTL signal when the two agree on every
pattern. The equivalence proof of the ECO netlist, not this match, is the check.
"""

import argparse
import fnmatch
import gzip
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def liberty_functions(paths):
    """Output functions by cell and pin, and each cell's input pins."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            direction = {}
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"inputs": set(), "outputs": {}, "sequential": False})
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cells[cell]["sequential"] = True
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction[(cell, pin)] = match.group(1)
                    if match.group(1) == "input":
                        cells[cell]["inputs"].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction.get((cell, pin)) == "output":
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, "<function>", "eval")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def parse_netlist(path, top):
    """Instances of a flat gate netlist: name, cell and pin to net; bus ranges for bit names."""
    words = verilog_tokens(Path(path).read_text())
    at = 0
    while not (words[at] == "module" and words[at + 1] == top):
        at += 1
    at += 2
    while words[at] != ";":
        at += 1
    at += 1
    ranges = {}
    ports = {}
    instances = []
    assigns = []

    def bits(name, low_high=None):
        if name in ranges and low_high is None:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expression():
        nonlocal at
        word = words[at]
        at += 1
        if word == "{":
            result = expression()
            while words[at] == ",":
                at += 1
                result += expression()
            at += 1
            return result
        if "'" in word:
            width, _, value = word.partition("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            size = int(width) if width else 32
            return [f"1'b{(number >> i) & 1}" for i in range(size - 1, -1, -1)]
        if words[at] == "[":
            high = int(words[at + 1])
            if words[at + 2] == ":":
                low = int(words[at + 3])
                at += 5
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            at += 3
            return [f"{word}[{high}]"]
        return bits(word)

    while words[at] != "endmodule":
        word = words[at]
        if word in ("input", "output", "inout", "wire"):
            at += 1
            width = None
            if words[at] == "[":
                width = (int(words[at + 1]), int(words[at + 3]))
                at += 5
            while True:
                name = words[at]
                at += 1
                if width:
                    ranges[name] = width
                if word != "wire":
                    ports[name] = word
                if words[at] == ";":
                    at += 1
                    break
                at += 1
        elif word == "assign":
            at += 1
            left = expression()
            at += 1
            right = expression()
            at += 1
            assigns.extend(zip(left, right))
        else:
            cell = word
            name = words[at + 1]
            at += 3
            pins = {}
            while words[at] != ")":
                at += 1
                pin = words[at]
                at += 2
                pins[pin] = expression() if words[at] != ")" else []
                at += 1
                if words[at] == ",":
                    at += 1
            at += 2
            instances.append((name, cell, pins))
    port_bits = {name: (direction, bits(name)) for name, direction in ports.items()}
    return instances, assigns, port_bits


# netlist registers that hold an RTL register under another name, as a spare flop that a metal-only change
# takes into use
RENAMED = {}


def register_name(instance):
    name = REGISTER_SUFFIX.sub("", instance)
    return RENAMED.get(name, name)


class Leaves:
    """The same random value for a leaf of the same name in both designs."""

    def __init__(self, seed):
        self.values = {}
        self.random = random.Random(seed)

    def get(self, name):
        if name not in self.values:
            self.values[name] = self.random.getrandbits(PATTERNS)
        return self.values[name]


def simulate_netlist(path, top, cells, leaves):
    instances, assigns, ports = parse_netlist(path, top)
    value = {"1'b0": 0, "1'b1": MASK}
    drivers = {}
    for name, (direction, port_bits) in ports.items():
        if direction == "input":
            for bit in port_bits:
                value[bit] = leaves.get(bit)
    registers = {}
    pending = []
    for name, cell, pins in instances:
        info = cells.get(cell)
        if info is None or (not info["outputs"] and not info["sequential"]):
            # a block or macro: every output bit is a leaf of its own
            for pin, nets in pins.items():
                if info is not None and pin in info["inputs"]:
                    continue
                if info is None and not nets:
                    continue
                for index, net in enumerate(reversed(nets)):
                    key = f"{name}/{pin}[{index}]" if len(nets) > 1 else f"{name}/{pin}"
                    value.setdefault(net, leaves.get(key))
            continue
        if info["sequential"] and "D" not in info["inputs"]:
            # a clock gate: its output is a clock, a leaf like any other
            for pin, nets in pins.items():
                if pin not in info["inputs"] and nets:
                    value.setdefault(nets[0], leaves.get(f"{name}/{pin}"))
            continue
        if info["sequential"]:
            state = leaves.get(register_name(name))
            registers[register_name(name)] = pins.get("D", [None])[0]
            for pin, function in info["outputs"].items():
                if pin in pins and pins[pin]:
                    inverted = function.strip().startswith("!") or function.strip() == "IQN"
                    value[pins[pin][0]] = (~state & MASK) if inverted else state
            if not info["outputs"]:
                for pin in ("QN", "Q"):
                    if pin in pins and pins[pin]:
                        value[pins[pin][0]] = (~state & MASK) if pin == "QN" else state
            continue
        for pin, function in info["outputs"].items():
            if pin in pins and pins[pin]:
                pending.append((pins[pin][0], compile_function(function), {p: n[0] for p, n in pins.items() if p in info["inputs"] and n}))
                drivers[pins[pin][0]] = len(pending) - 1
    for left, right in assigns:
        pending.append((left, compile("A", "<assign>", "eval"), {"A": right}))
        drivers[left] = len(pending) - 1

    expanding = set()

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current not in drivers:
                value[current] = 0
                stack.pop()
                continue
            output, code, inputs = pending[drivers[current]]
            missing = [n for n in inputs.values() if n not in value]
            if missing:
                if current in expanding:
                    sys.exit(f"net_map: {path}: combinational loop through {current}")
                expanding.add(current)
                stack.extend(missing)
                continue
            scope = {pin: value[n] for pin, n in inputs.items()}
            scope["MASK"] = MASK
            value[current] = eval(code, {}, scope) & MASK
            stack.pop()

    for net in list(drivers):
        evaluate(net)
    return value, registers


def simulate_rtl(json_path, top, leaves):
    module = json.loads(Path(json_path).read_text())["modules"][top]
    names = {}
    for name, info in module["netnames"].items():
        if name.startswith("$"):
            continue
        width = len(info["bits"])
        offset = info.get("offset", 0)
        upto = info.get("upto", 0)
        for index, bit in enumerate(info["bits"]):
            position = offset + (width - 1 - index if upto else index)
            names.setdefault(bit, []).append(name if width == 1 and offset == 0 else f"{name}[{position}]")
    value = {"0": 0, "1": MASK, "x": 0, "z": 0}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            width = len(info["bits"])
            for index, bit in enumerate(info["bits"]):
                value[bit] = leaves.get(port if width == 1 else f"{port}[{index}]")
    drivers = {}
    registers = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "$_DFF_P_":
            bit = connections["Q"][0]
            keys = names.get(bit, [])
            state = None
            for key in keys:
                if key in leaves.values:
                    state = leaves.values[key]
            if state is None:
                state = leaves.get(keys[0] if keys else cell_name)
                for key in keys[1:]:
                    leaves.values.setdefault(key, state)
            value[bit] = state
            for key in keys:
                registers[key] = connections["D"][0]
        elif kind.startswith("$_"):
            drivers[connections["Y"][0]] = (kind, connections)
        else:
            directions = cell.get("port_directions", {})
            for pin, bits in connections.items():
                if directions.get(pin) == "input":
                    continue
                for index, bit in enumerate(bits):
                    value.setdefault(bit, leaves.get(f"{cell_name}/{pin}[{index}]" if len(bits) > 1 else f"{cell_name}/{pin}"))
    gates = {
        "$_AND_": lambda a, b, s: a & b, "$_OR_": lambda a, b, s: a | b, "$_XOR_": lambda a, b, s: a ^ b,
        "$_NOT_": lambda a, b, s: ~a & MASK, "$_BUF_": lambda a, b, s: a,
        "$_NAND_": lambda a, b, s: ~(a & b) & MASK, "$_NOR_": lambda a, b, s: ~(a | b) & MASK,
        "$_XNOR_": lambda a, b, s: ~(a ^ b) & MASK, "$_ANDNOT_": lambda a, b, s: a & ~b & MASK,
        "$_ORNOT_": lambda a, b, s: (a | ~b) & MASK, "$_MUX_": lambda a, b, s: (a & ~s | b & s) & MASK,
    }

    expanding = set()

    def evaluate(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current not in drivers:
                value[current] = 0
                stack.pop()
                continue
            kind, connections = drivers[current]
            inputs = [connections[p][0] for p in ("A", "B", "S") if p in connections]
            missing = [b for b in inputs if b not in value]
            if missing:
                if current in expanding:
                    sys.exit(f"net_map: the RTL has a combinational loop through bit {current}")
                expanding.add(current)
                stack.extend(missing)
                continue
            a = value[connections["A"][0]]
            b = value[connections["B"][0]] if "B" in connections else 0
            s = value[connections["S"][0]] if "S" in connections else 0
            value[current] = gates[kind](a, b, s)
            stack.pop()

    for bit in list(drivers):
        evaluate(bit)
    signals = {}
    for bit, keys in names.items():
        if bit in value:
            for key in keys:
                signals[key] = value[bit]
    return signals, {key: value.get(bit) for key, bit in registers.items()}


def expression_value(text, signals):
    """A signal, or signals joined by &, |, ^ and ~ with spaces around the names."""
    if text in signals:
        return signals[text]
    scope = {"MASK": MASK}
    words = []
    for word in re.split(r"(\s+|[&|^~()])", text):
        if not word or word.isspace():
            continue
        if word in "&|^~()":
            words.append(word)
            continue
        if word not in signals:
            return None
        key = f"v{len(scope)}"
        scope[key] = signals[word]
        words.append(key)
    return eval(" ".join(words), {}, scope) & MASK


def read_rtl(args, workdir):
    stubs = Path(workdir) / "stubs.v"
    stubs.write_text("".join(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\nendmodule\n"
                             for cell in args.clock_gate))
    boxes = " ".join(f"--blackboxed-module {name}" for name in args.box + args.clock_gate)
    script = Path(workdir) / "rtl.ys"
    output = Path(workdir) / "rtl.json"
    script.write_text(f"read_slang --top {args.top} {boxes} {' '.join(args.rtl)} {stubs}\n"
                      f"hierarchy -top {args.top}\nproc\nflatten\nopt_clean\nmemory_map\ntechmap\ndffunmap\n"
                      f"opt_clean\nwrite_json {output}\n")
    result = subprocess.run(["yosys", "-q", "-l", str(Path(workdir) / "rtl.log"), str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"net_map: the RTL does not elaborate: {result.stderr.strip() or result.stdout.strip()}")
    return output


def unpaired(netlist, rtl_files, args, cells, leaves, workdir):
    """Registers and outputs whose next state or value differs from the RTL's."""
    options = argparse.Namespace(top=args.top, box=args.box, clock_gate=args.clock_gate, rtl=rtl_files)
    signals, rtl_next = simulate_rtl(read_rtl(options, workdir), args.top, leaves)
    nets, registers = simulate_netlist(netlist, args.top, cells, leaves)
    _, _, ports = parse_netlist(netlist, args.top)
    differ = {name for name, d in registers.items() if name in rtl_next and nets.get(d) != rtl_next[name]}
    spares = {name for name in registers if name not in rtl_next
              and any(fnmatch.fnmatchcase(name, pattern) for pattern in getattr(args, "spare", []))}
    # a spare flop is no register of the RTL: it must load a constant low, from its tie, in every sample
    differ |= {f"{name} (spare, next state not tied low)" for name in spares if nets.get(registers[name]) != 0}
    differ |= {name for name in registers if name not in rtl_next and name not in spares}
    for name, (direction, bits) in ports.items():
        if direction == "output":
            differ |= {bit for bit in bits if bit in signals and nets.get(bit) != signals[bit]}
    return differ, len(registers), len(spares)


def check(args):
    """The edited netlist must follow the new RTL wherever the old netlist follows the old RTL."""
    for pair in args.rename:
        netlist_name, _, rtl_name = pair.partition("=")
        if not rtl_name:
            sys.exit(f"net_map: --rename takes NETLIST=RTL, not {pair}")
        RENAMED[netlist_name] = rtl_name
    cells = liberty_functions(args.lib)
    leaves = Leaves(args.seed)
    with tempfile.TemporaryDirectory() as workdir:
        before, _, _ = unpaired(args.baseline, args.baseline_rtl, args, cells, leaves, workdir)
    with tempfile.TemporaryDirectory() as workdir:
        after, count, spares = unpaired(args.netlist, args.rtl, args, cells, leaves, workdir)
    new = sorted(after - before)
    print(f"{args.netlist}: {count} registers ({spares} spare flops tied low), {len(after)} registers or outputs "
          f"off the RTL, {len(before)} in the old netlist against the old RTL")
    for name in new[:args.show]:
        print(f"  differs: {name}")
    if new:
        sys.exit(f"net_map: {len(new)} registers or outputs follow neither RTL")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "check":
        parser = argparse.ArgumentParser(description=check.__doc__)
        parser.add_argument("command")
        parser.add_argument("--top", required=True)
        parser.add_argument("--netlist", required=True)
        parser.add_argument("--rtl", nargs="+", required=True)
        parser.add_argument("--baseline", required=True, help="the old netlist")
        parser.add_argument("--baseline-rtl", nargs="+", required=True)
        parser.add_argument("--lib", nargs="+", required=True)
        parser.add_argument("--box", nargs="*", default=[])
        parser.add_argument("--clock-gate", nargs="*", default=["ICGx1_ASAP7_75t_R"])
        parser.add_argument("--spare", nargs="*", default=[], help="names of spare flops, which must load a tied low")
        parser.add_argument("--rename", nargs="*", default=[], help="NETLIST=RTL: a register held under another name")
        parser.add_argument("--seed", type=int, default=2)
        parser.add_argument("--show", type=int, default=20)
        check(parser.parse_args())
        return
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--box", nargs="*", default=[], help="modules taken as blocks with outputs of their own")
    parser.add_argument("--clock-gate", nargs="*", default=["ICGx1_ASAP7_75t_R"])
    parser.add_argument("--signal", nargs="+", required=True, help="RTL signal bits to find")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--show", type=int, default=10, help="registers without the RTL's next state to list")
    parser.add_argument("--paired", type=float, default=0.95, help="least share of registers that must follow the RTL")
    args = parser.parse_args()

    cells = liberty_functions(args.lib)
    leaves = Leaves(args.seed)
    with tempfile.TemporaryDirectory() as workdir:
        rtl_json = read_rtl(args, workdir)
        signals, rtl_next = simulate_rtl(rtl_json, args.top, leaves)
    nets, net_registers = simulate_netlist(args.netlist, args.top, cells, leaves)

    # nearly every register must follow the RTL, or the leaves are not paired; registers whose next state
    # rests on values that the RTL leaves open may differ
    paired = [name for name in net_registers if name in rtl_next and nets.get(net_registers[name]) == rtl_next[name]]
    print(f"registers: {len(net_registers)} in the netlist, {len(paired)} with the RTL's next state")
    for name in sorted(set(net_registers) - set(paired))[:args.show]:
        print(f"  not paired: {name}{'' if name in rtl_next else ' (no such RTL register)'}")
    if len(paired) < args.paired * len(net_registers):
        sys.exit("net_map: the netlist's registers do not follow the RTL; the leaves are not paired")

    by_value = {}
    for net, bits in nets.items():
        if net.startswith("1'b"):
            continue
        by_value.setdefault(bits, []).append(net)
    failed = 0
    with open(args.out, "w") as stream:
        for signal in args.signal:
            bits = expression_value(signal, signals)
            if bits is None:
                print(f"{signal}: no such RTL signal", file=sys.stderr)
                failed += 1
                continue
            order = lambda net: (net.startswith("net"), len(net), net)
            found = sorted(by_value.get(bits, []), key=order)
            other = sorted(by_value.get(~bits & MASK, []), key=order)
            polarity = "+"
            if not found:
                found, other = other, found
                polarity = "-"
            if not found or bits in (0, MASK):
                print(f"{signal}: no net of the netlist carries it", file=sys.stderr)
                failed += 1
                continue
            stream.write(f"{signal}\t{polarity}\t{' '.join(found)}\t{' '.join(other)}\n")
            print(f"{signal}: {'' if polarity == '+' else 'inverted on '}{found[0]} ({len(found)} nets)")
    if failed:
        sys.exit(f"net_map: {failed} signals not found")


if __name__ == "__main__":
    main()
