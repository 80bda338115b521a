#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_patch.py    Functional patch from the resynthesized netlist
# ---------------------------------------------------------------
"""Writes the cells and connections that the ECO stage adds to the layout.

The patched RTL's netlist is read, and each register that the patch adds
or changes has its fan-in cone copied, back to the outputs of registers,
macros and tie cells and to the ports. Registers keep their names in both
netlists, and gate and net names are new. The result is a Tcl file of
lists that flow/eco.tcl reads.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CELL_SUFFIX = "_ASAP7_75t_"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """The RTL register of a flop instance: its name without the cell suffix."""
    return instance.split("$")[0]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        connections = {pin: plain(net) for pin, net in PIN.findall(pins) if net}
        cells[plain(name)] = (master, connections)
    return ports, cells


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def expand(pattern):
    """u_regs.rdata_q[0:23] gives the 24 bits; other names stand alone."""
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
    if not match:
        return [pattern]
    stem, low, high = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{stem}[{bit}]" for bit in range(low, high + 1)]


def read_changed(path):
    names = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            names.extend(expand(line.split()[0]))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--changed", required=True, help="registers whose next state changes")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    _, start_cells = read_netlist(args.start)

    start_registers = {register_name(name) for name, (master, _) in start_cells.items() if is_flop(master)}
    flops = {name: master for name, (master, _) in cells.items() if is_flop(master)}
    by_register = {register_name(name): name for name in flops}

    # drivers of every net of the new netlist
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in driver:
                    sys.exit(f"eco_patch: net {net} has two drivers")
                driver[net] = (name, pin)

    added = sorted(name for name in flops if register_name(name) not in start_registers)
    changed = []
    for register in read_changed(args.changed):
        if register not in by_register:
            sys.exit(f"eco_patch: {register} is not a register of {args.netlist}")
        if register not in start_registers:
            sys.exit(f"eco_patch: {register} is not a register of {args.start}")
        changed.append(by_register[register])
    if not added and not changed:
        sys.exit("eco_patch: the patch adds and changes no register")

    # fan-in cones, back to registers, ties, macros and ports
    copied = set()
    boundary = {}
    pending = [cells[name][1]["D"] for name in added + changed]
    while pending:
        net = pending.pop()
        if net in boundary or (net in driver and driver[net][0] in copied):
            continue
        if net in ports:
            if ports[net] != "input":
                sys.exit(f"eco_patch: cone reaches output port {net}")
            boundary[net] = ("port", net)
            continue
        if net not in driver:
            sys.exit(f"eco_patch: net {net} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if is_flop(master):
            if name in flops and register_name(name) not in start_registers:
                boundary[net] = ("added", name, pin)
            else:
                boundary[net] = ("register", name, pin)
        elif master.startswith("TIEHI"):
            boundary[net] = ("const", "1")
        elif master.startswith("TIELO"):
            boundary[net] = ("const", "0")
        elif CELL_SUFFIX not in master or master.startswith("ICG"):
            sys.exit(f"eco_patch: cone reaches {master} {name}")
        else:
            copied.add(name)
            pending.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)

    # new names: cells and inner nets numbered in the order of the old names
    cell_names = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(sorted(copied))}
    net_names = {}
    for name in sorted(copied) + added:
        for pin, net in sorted(cells[name][1].items()):
            if pin in OUTPUT_PINS and net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"

    def clock_root(net):
        if net in ports:
            return f"{{port {net}}}"
        name, pin = driver.get(net, (None, None))
        if name is None or not cells[name][0].startswith("ICG"):
            sys.exit(f"eco_patch: clock net {net} comes from neither a port nor a clock gate")
        return f"{{gate {{{name}}}}}"

    def reference(net):
        if net in net_names:
            return f"{{net {net_names[net]}}}"
        kind = boundary[net]
        if kind[0] == "port":
            return f"{{port {{{kind[1]}}}}}"
        if kind[0] == "const":
            return f"{{const {kind[1]}}}"
        if kind[0] == "added":
            return f"{{net {net_names[net]}}}"
        return f"{{register {{{kind[1]}}} {kind[2]}}}"

    lines = [
        "# Generated by scripts/eco_patch.py from the patched RTL's netlist; do not edit.",
        "# Added registers: name, master, D, QN net, clock root. Changed registers: name, D.",
        "# Cells: name, master, pin connections.",
        f"# {len(added)} registers added, {len(changed)} changed, {len(copied)} cells copied",
        "",
        "set eco_added_registers {",
    ]
    for name in added:
        master, pins = cells[name]
        lines.append(f"  {{{{{name}}} {master} {reference(pins['D'])} {net_names[pins['QN']]} {clock_root(pins['CLK'])}}}")
    lines += ["}", "", "set eco_changed_registers {"]
    for name in changed:
        lines.append(f"  {{{{{name}}} {reference(cells[name][1]['D'])}}}")
    lines += ["}", "", "set eco_cells {"]
    for name in sorted(copied):
        master, pins = cells[name]
        connections = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{cell_names[name]} {master} {{{connections}}}}}")
    lines += ["}", ""]
    open(args.output, "w").write("\n".join(lines))
    print(f"eco_patch: {len(added)} registers added, {len(changed)} changed, {len(copied)} cells copied, "
          f"{sum(1 for kind in boundary.values() if kind[0] == 'register')} register outputs and "
          f"{sum(1 for kind in boundary.values() if kind[0] == 'port')} ports read")


if __name__ == "__main__":
    main()
