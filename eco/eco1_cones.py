#!/usr/bin/env python3
# ============================================================================
# eco1_cones.py  Fan-in cones of the ECO 1 registers
# ============================================================================

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", body, flags=re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)

    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            net = net.strip()
            connections[pin] = net[1:] if net.startswith("\\") else net
        cells[name] = (master, connections)
    return inputs, cells


def glob_match(pattern, name):
    regex = "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"
    return re.match(regex, name) is not None


def main():
    netlist, listing, target = sys.argv[1:]
    inputs, cells = read_netlist(netlist)

    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and master != "mrl_slice":
                drivers[net] = (name, pin)

    # A slice pin drives the nets that no cell and no port drives
    for name, (master, connections) in cells.items():
        if master == "mrl_slice":
            for pin, net in connections.items():
                if net not in drivers and net not in inputs:
                    drivers[net] = (name, pin)

    flops = {name.split("$")[0]: name for name, (master, _) in cells.items() if master.startswith("DFF")}

    # Registers of the list
    selected = []
    for line in open(listing):
        line = line.split("#")[0].split()
        if not line:
            continue
        kind, pattern = line
        matches = sorted(base for base in flops if glob_match(pattern, base))
        if not matches:
            sys.exit(f"eco1_cones: {pattern} matches no register of {netlist}")
        selected += [(kind, flops[base]) for base in matches]

    # Cones back to registers, ports, macros and ties
    cone = {}
    leaves = {}

    def walk(net):
        if net in leaves or net in ("clk", "reg_clk"):
            return
        if re.fullmatch(r"\d+'b[01]", net):
            leaves[net] = ("const", net[-1], "")
            return
        if net in inputs:
            leaves[net] = ("port", net, "")
            return
        if net not in drivers:
            sys.exit(f"eco1_cones: net {net} has no driver")
        name, pin = drivers[net]
        master, connections = cells[name]
        if master.startswith("DFF"):
            leaves[net] = ("register", name, pin)
            return
        if master == "mrl_slice":
            leaves[net] = ("macro", name, pin)
            return
        if master.startswith("ICG"):
            sys.exit(f"eco1_cones: cone reaches the clock gate {name}")
        if name in cone:
            return
        cone[name] = (master, connections)
        for input_pin, input_net in connections.items():
            if input_pin not in OUTPUT_PINS:
                walk(input_net)

    registers = []
    for kind, name in selected:
        master, connections = cells[name]
        clock = connections["CLK"]
        if clock not in ("clk", "reg_clk"):
            sys.exit(f"eco1_cones: {name} is clocked by {clock}")
        walk(connections["D"])
        registers.append((kind, name, master, clock, connections["D"], connections["QN"]))

    with open(target, "w") as out:
        out.write("# Written by eco/eco1_cones.py from the patched synthesis\n")
        out.write("set eco1_registers {\n")
        for entry in registers:
            out.write("  {" + " ".join("{%s}" % field for field in entry) + "}\n")
        out.write("}\nset eco1_cells {\n")
        for name, (master, connections) in sorted(cone.items()):
            pins = " ".join("{%s} {%s}" % item for item in sorted(connections.items()))
            out.write("  {{%s} %s {%s}}\n" % (name, master, pins))
        out.write("}\nset eco1_leaves {\n")
        for net, (kind, ref, pin) in sorted(leaves.items()):
            out.write("  {{%s} %s {%s} {%s}}\n" % (net, kind, ref, pin))
        out.write("}\n")
    counts = defaultdict(int)
    for kind, _, _ in leaves.values():
        counts[kind] += 1
    print(f"eco1 cones: {len(registers)} registers, {len(cone)} cells, leaves "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
