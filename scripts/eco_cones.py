#!/usr/bin/env python3
"""Fan-in cones of changed registers in a synthesized netlist, written as Tcl data for a layout ECO.

A cone runs back from a register's D pin through combinational cells and stops at ports and at the
outputs of registers, latches, clock gates and macros, whose names the routed database shares with the
netlist. Gate and net names inside a cone are the netlist's own, so the cells are copied under new names.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)


def read_liberty(paths):
    """Pin directions of each cell, and the cells that hold state."""
    directions = {}
    sequential = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = cell_body(text, match.end())
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                sequential.add(name)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = cell_body(body, pin.end())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            directions[name] = pins
    return directions, sequential


def cell_body(text, start):
    depth = 1
    position = start
    while depth and position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        position += 1
    return text[start:position - 1]


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, directions):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = text[text.index("module"):]
    header_end = module.index(";")
    body = module[header_end + 1:]

    ports = {}
    for match in PORT.finditer(body):
        direction, _, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction

    drivers = {}
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if master not in directions:
            continue
        name = clean(name)
        pins = {}
        for connection in CONNECTION.finditer(connections):
            pin, net = connection.groups()
            if net is None:
                continue
            pins[pin] = clean(net)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
    return ports, cells, drivers


def cones(cells, drivers, sequential, directions, registers):
    """Cells of the union of the registers' cones, and the leaves where they stop."""
    cone = []
    seen = set()
    leaves = {}
    stack = [cells[register][1]["D"] for register in registers]
    visited_nets = set()
    while stack:
        net = stack.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"error: net {net} has no driver")
        name, pin = driver
        if name == "port" or cells[name][0] in sequential:
            leaves[net] = driver
            continue
        if name in seen:
            continue
        seen.add(name)
        cone.append(name)
        master, pins = cells[name]
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "input":
                stack.append(input_net)
    return cone, leaves


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", help="synthesized netlist of the frozen RTL, for the cone sizes of the record")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", required=True, help="register name without its bit index and suffix")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    directions, sequential = read_liberty(arguments.liberty)

    def changed(cells):
        found = []
        for name, (master, _) in cells.items():
            if master in sequential and "D" in cells[name][1]:
                plain = re.sub(r"\[\d+\]$", "", name.split("$")[0])
                if plain in arguments.register:
                    found.append(name)
        return sorted(found)

    _, cells, drivers = read_netlist(arguments.netlist, directions)
    registers = changed(cells)
    if not registers:
        sys.exit("error: no register matches " + " ".join(arguments.register))
    cone, leaves = cones(cells, drivers, sequential, directions, registers)

    # new nets: every net driven inside the cone
    net_names = {}
    for name in cone:
        master, pins = cells[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                net_names[net] = f"{arguments.prefix}net_{len(net_names)}"
    cell_names = {name: f"{arguments.prefix}cell_{index}" for index, name in enumerate(cone)}

    def reference(net):
        if net in net_names:
            return f"new {net_names[net]}"
        if net in leaves:
            name, pin = leaves[net]
            return f"port {tcl_word(pin)}" if name == "port" else f"pin {tcl_word(name)} {pin}"
        sys.exit(f"error: net {net} is neither in the cone nor a leaf")

    lines = ["# generated by scripts/eco_cones.py from " + arguments.netlist]
    lines.append("set eco_nets {")
    for net in net_names.values():
        lines.append(f"  {net}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in cone:
        lines.append(f"  {{{cell_names[name]} {cells[name][0]} {tcl_word(name)}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    for name in cone:
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            lines.append(f"  {{{cell_names[name]} {pin} {reference(net)}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register in registers:
        lines.append(f"  {{{tcl_word(register)} D {reference(cells[register][1]['D'])}}}")
    lines.append("}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = [f"registers {len(registers)}", f"cone_cells {len(cone)}", f"cone_nets {len(net_names)}",
               f"leaves {len(leaves)}"]
    masters = {}
    for name in cone:
        masters[cells[name][0]] = masters.get(cells[name][0], 0) + 1
    summary += [f"cell {master} {count}" for master, count in sorted(masters.items())]
    if arguments.base:
        _, base_cells, base_drivers = read_netlist(arguments.base, directions)
        base_registers = changed(base_cells)
        base_cone, base_leaves = cones(base_cells, base_drivers, sequential, directions, base_registers)
        summary += [f"base_registers {len(base_registers)}", f"base_cone_cells {len(base_cone)}",
                    f"base_leaves {len(base_leaves)}"]
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary[:4]))


if __name__ == "__main__":
    main()
