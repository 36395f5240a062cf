#!/usr/bin/env python3
"""Copies of a stitched slice netlist with one chain cut and one chain inverted."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scan_shift"))
import scan_chains  # noqa: E402


def instance_span(text, name):
    match = re.search(r"^\s*\S+\s+" + re.escape("\\" + name if re.search(r"[^\w$]", name) else name) + r"\s*\(",
                      text, flags=re.M)
    if not match:
        raise SystemExit(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def move_input(text, name, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", f".SI({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"instance {name} has no single SI pin")
    return text[:start] + body + text[end:]


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", text[start:end])
    return match.group(1).strip()


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--models", nargs="+", required=True)
    arguments.add_argument("--cut", required=True, help="copy with the middle link of chain 0 tied to scan_en")
    arguments.add_argument("--inverted", required=True, help="copy with an inverter in the middle of chain 1")
    options = arguments.parse_args()

    text = Path(options.netlist).read_text()
    modules = scan_chains.read_netlist(options.netlist)
    if len(modules) != 1:
        raise SystemExit(f"{options.netlist} holds {len(modules)} modules, not one")
    module = next(iter(modules.values()))
    design = scan_chains.Design(module, scan_chains.Cells(scan_chains.read_models(options.models)), {})

    flops = {}
    for chain in (0, 1):
        flops[chain] = design.chain(f"scan_out[{chain}]").members
        if len(flops[chain]) < 3:
            raise SystemExit(f"chain {chain} has {len(flops[chain])} flops, too few to break")

    # a constant one enters in the middle of chain 0, so the marker never leaves it
    flop = flops[0][len(flops[0]) // 2]
    Path(options.cut).write_text(move_input(text, flop, "scan_en"))
    print(f"cut: {flop} (flop {len(flops[0]) - len(flops[0]) // 2} of chain 0) takes SI from scan_en")

    flop = flops[1][len(flops[1]) // 2]
    net = scan_input(text, flop)
    inverted = move_input(text, flop, "scan_case_inverted")
    header = inverted.index(");", inverted.index("module")) + 2
    tail = inverted.rindex("endmodule")
    inverted = (inverted[:header] + "\n wire scan_case_inverted;" + inverted[header:tail]
                + f" INVx1_ASAP7_75t_R scan_case_inverter (.A({net} ), .Y(scan_case_inverted));\n" + inverted[tail:])
    Path(options.inverted).write_text(inverted)
    print(f"inverted: an inverter drives SI of {flop} (flop {len(flops[1]) - len(flops[1]) // 2} of chain 1)")


if __name__ == "__main__":
    main()
