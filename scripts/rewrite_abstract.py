#!/usr/bin/env python3
"""Give the layout tool's abstract its obstructions and the antenna areas of the cells on each pin's net."""

import argparse
import re
import sys
import tkinter


def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")
    return lambda name: interpreter.eval(f"set ::{name}")


def read_layers(path):
    """Routing and cut layers from the lowest routing layer up, each with its type and pitch."""
    layers = []
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "LAYER":
                name = fields[1]
                layers.append([name, None, 0.0])
            elif name and fields[:1] == ["TYPE"]:
                layers[-1][1] = fields[1]
            elif name and fields[:1] == ["PITCH"]:
                layers[-1][2] = float(fields[1])
            elif fields[:1] == ["END"] and fields[1:2] == [name]:
                name = None
    first = next(index for index, layer in enumerate(layers) if layer[1] == "ROUTING")
    return [(name, kind, pitch) for name, kind, pitch in layers[first:] if kind in ("ROUTING", "CUT")]


def read_antenna_areas(paths):
    """{(macro, pin): (gate area, diffusion area)}; a pin with a gate area on several layers has the largest."""
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["PIN"]:
                    pin = fields[1]
                    areas[(macro, pin)] = (0.0, 0.0)
                elif pin and fields[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                    gate, diffusion = areas[(macro, pin)]
                    if fields[0] == "ANTENNAGATEAREA":
                        gate = max(gate, float(fields[1]))
                    else:
                        diffusion = max(diffusion, float(fields[1]))
                    areas[(macro, pin)] = (gate, diffusion)
                elif fields[:1] == ["END"] and fields[1:2] == [pin]:
                    pin = None
    return areas


def section(text, name):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        sys.exit(f"error: the DEF has no {name} section")
    return match.group(1)


def read_port_loads(path):
    """{port: [(master, pin)]} for the cell pins on each port's net."""
    with open(path) as handle:
        text = handle.read()
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
    loads = {}
    for match in re.finditer(r"^\s*- \S+((?:\s*\( \S+ \S+ \))*)", section(text, "NETS"), re.M):
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(1))
        cells = [(masters[inst], pin) for inst, pin in connections if inst != "PIN"]
        for inst, pin in connections:
            if inst == "PIN":
                loads[pin.replace("\\", "")] = cells
    return loads


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, hole, rows_first):
    """Parts of box outside hole. The parts beside the hole span the box: below and above it for rows_first, left
    and right of it otherwise, so that holes along one edge leave one large piece and a strip between them."""
    if not overlaps(box, hole):
        return [box]
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = hole
    if rows_first:
        pieces = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, max(y0, hy0), hx0, min(y1, hy1)), (hx1, max(y0, hy0), x1, min(y1, hy1))]
    else:
        pieces = [(x0, y0, hx0, y1), (hx1, y0, x1, y1), (max(x0, hx0), y0, min(x1, hx1), hy0), (max(x0, hx0), hy1, min(x1, hx1), y1)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="the layout tool's abstract")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    value = read_settings(arguments.settings)
    layers = read_layers(arguments.tech_lef)
    pitches = {name: pitch for name, kind, pitch in layers}
    areas = read_antenna_areas(arguments.lef)
    loads = read_port_loads(arguments.def_file)
    with open(arguments.abstract) as handle:
        text = handle.read()

    width, height = (float(size) for size in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups())
    keepout_size = float(value("keepout_size"))
    keepout_x, keepout_y = width - keepout_size, height - keepout_size
    outside_keepout = [(0.0, 0.0, width, keepout_y), (0.0, keepout_y, keepout_x, height)]

    # Pins. The obstructions leave a notch of one pitch around each signal pin on its layer, so that a wire from
    # outside can reach it, and a band of one pitch on each side of a supply stripe across the whole block, so that
    # the chip's own stripe can run onto it.
    holes = {name: [] for name, kind, pitch in layers}
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        layer = re.search(r"^\s*LAYER (\S+) ;", body, re.M).group(1)
        rects = [tuple(float(field) for field in rect.split()) for rect in re.findall(r"^\s*RECT (.*?) ;", body, re.M)]
        use = re.search(r"^\s*USE (\S+) ;", body, re.M).group(1)
        pitch = pitches[layer]
        for x0, y0, x1, y1 in rects:
            if overlaps((x0, y0, x1, y1), (keepout_x, keepout_y, width, height)):
                sys.exit(f"error: pin {name} has a shape in the keep-out, which is left open")
            if use in ("POWER", "GROUND"):
                if x1 - x0 >= y1 - y0:
                    holes[layer].append(((0.0, y0 - pitch, width, y1 + pitch), True))
                else:
                    holes[layer].append(((x0 - pitch, 0.0, x1 + pitch, height), False))
            else:
                notch = (max(0.0, x0 - pitch), max(0.0, y0 - pitch), min(width, x1 + pitch), min(height, y1 + pitch))
                holes[layer].append((notch, not (x0 <= 0.0 or x1 >= width)))
        pins.append((match, name, body, layer, use))

    # antenna data; the block's own wire areas and ratios from the tool stay as written
    unknown = set()
    output = []
    position = 0
    for match, name, body, layer, use in pins:
        output.append(text[position:match.start()])
        position = match.end()
        if use in ("POWER", "GROUND"):
            output.append(match.group(0))
            continue
        if name not in loads:
            sys.exit(f"error: port {name} of the abstract has no net in the DEF")
        gate = diffusion = 0.0
        for master, pin in loads[name]:
            if (master, pin) not in areas:
                unknown.add(master)
                continue
            gate += areas[(master, pin)][0]
            diffusion += areas[(master, pin)][1]
        direction = re.search(r"^\s*DIRECTION (\S+) ;", body, re.M).group(1)
        lines = body.splitlines(keepends=True)
        statements = [line for line in lines if not line.lstrip().startswith(("ANTENNA", "PORT", "LAYER", "RECT", "END"))]
        partial = [line for line in lines if line.lstrip().startswith("ANTENNAPARTIAL")]
        ratios = [line for line in lines if line.lstrip().startswith("ANTENNAMAX")]
        port = lines[next(index for index, line in enumerate(lines) if line.strip() == "PORT"):]
        antenna = list(partial)
        if diffusion > 0 or direction == "OUTPUT":
            antenna.append(f"    ANTENNADIFFAREA {diffusion:.6f} LAYER {layer} ;\n")
        # an input that reaches no gate says so with a zero gate area
        if gate > 0 or direction == "INPUT":
            antenna.append("    ANTENNAMODEL OXIDE1 ;\n")
            antenna.append(f"    ANTENNAGATEAREA {gate:.6f} LAYER {layer} ;\n")
            antenna.extend(ratios)
        output.append(f"  PIN {name}\n" + "".join(statements + antenna + port) + f"  END {name}\n")
    output.append(text[position:])
    text = "".join(output)
    if unknown:
        sys.exit(f"error: no LEF for {sorted(unknown)[:5]}")

    # obstructions on every routing and cut layer, over the block less the keep-out and the holes
    blocks = ["  OBS\n"]
    for layer, kind, pitch in layers:
        pieces = list(outside_keepout)
        for hole, rows_first in holes[layer]:
            pieces = [piece for box in pieces for piece in subtract(box, hole, rows_first)]
        blocks.append(f"    LAYER {layer} ;\n")
        blocks.extend(f"     RECT  {' '.join(number(coordinate) for coordinate in piece)} ;\n" for piece in pieces)
    blocks.append("  END\n")
    text, count = re.subn(r"^  OBS\n.*?^  END\n", "".join(blocks), text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit("error: the abstract has no OBS section")

    text = re.sub(r"\A(#[^\n]*\n)?", lambda header: header.group(0) + "# obstructions and antenna data by scripts/rewrite_abstract.py\n", text, count=1)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"abstract: {len(pins)} pins, obstructions on {len(layers)} layers, keep-out {number(keepout_x)} {number(keepout_y)} "
          f"{number(width)} {number(height)} open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
