#!/usr/bin/env python3
"""Cell, flop, clock gate and macro counts of a flat rv64_core netlist, with the
flops split by clock domain and capture edge."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
ROOTS = {"u_clk_root_mux.u_mux": "core", "u_clk_bus_mux.u_mux": "bus"}


def normalize(net):
    return net.strip().lstrip("\\").strip()


def parse(text):
    cells = []
    for match in INSTANCE.finditer(text):
        cell_type, name = match.group(1), normalize(match.group(2))
        if cell_type in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        end = text.find(");", match.end())
        pins = {pin: normalize(net) for pin, net in PIN.findall(text[match.end():end])}
        cells.append((cell_type, name, pins))
    aliases = {normalize(left): normalize(right) for left, right in ASSIGN.findall(text)}
    return cells, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        cells, aliases = parse(handle.read())
    if not cells:
        print(f"count_flops: FAIL, no cells found in {args.netlist}")
        return 1

    # Clock roots and the gated clocks below them
    domain_of_net = {}
    for cell_type, name, pins in cells:
        if name in ROOTS:
            domain_of_net[pins["Y"]] = ROOTS[name]
    if len(domain_of_net) != 2:
        print("count_flops: FAIL, clock mux outputs u_clk_root_mux.u_mux/Y and u_clk_bus_mux.u_mux/Y not found")
        return 1
    gates = {pins["GCLK"]: pins["CLK"] for cell_type, _, pins in cells if cell_type.startswith("ICG")}

    def domain(net):
        seen = set()
        while net not in domain_of_net:
            if net in seen:
                return None
            seen.add(net)
            if net in gates:
                net = gates[net]
            elif net in aliases:
                net = aliases[net]
            else:
                return None
        return domain_of_net[net]

    flops = collections.Counter()
    gate_count = collections.Counter()
    macros = collections.Counter()
    unknown = []
    for cell_type, name, pins in cells:
        if cell_type.startswith(("DFF", "SDF")):
            edge = "falling" if cell_type.startswith(("DFFL", "SDFL")) else "rising"
            where = domain(pins.get("CLK", ""))
            if where is None:
                unknown.append(name)
            flops[(where, edge)] += 1
        elif cell_type.startswith("ICG"):
            gate_count[domain(pins["CLK"])] += 1
        elif cell_type.startswith("fakeram"):
            macros[cell_type] += 1

    total_flops = sum(flops.values())
    print(f"cells {len(cells)}")
    print(f"flops {total_flops}")
    for where in ("core", "bus"):
        for edge in ("rising", "falling"):
            count = flops[(where, edge)]
            print(f"flops {where} {edge} {count} ({100.0 * count / max(total_flops, 1):.1f}%)")
    for where in ("core", "bus"):
        print(f"clock gates {where} {gate_count[where]}")
    for cell_type in sorted(macros):
        print(f"macro {cell_type} {macros[cell_type]}")
    if unknown:
        print(f"count_flops: FAIL, {len(unknown)} flops on no known clock, first {unknown[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
