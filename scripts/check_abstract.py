#!/usr/bin/env python3
"""Hold the block's LEF abstract to the routed DEF's ports and to the floorplan's edges, layers and keep-out."""

import argparse
import re
import sys
import tkinter

MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "NETEXPR", "MUSTJOIN"}


def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")

    def value(name):
        return interpreter.eval(f"set ::{name}")

    return value, lambda name: float(value(name)), lambda name: list(interpreter.splitlist(value(name)))


def read_layers(path):
    """Routing and cut layers from the lowest routing layer up, each with its pitch."""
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
    return {name: pitch for name, kind, pitch in layers[first:] if kind in ("ROUTING", "CUT")}


class Abstract:
    """The statements of one macro: size, pins with their statements and shapes, and obstructions."""

    def __init__(self, path, faults):
        self.size = None
        self.pins = []
        self.obstructions = {}
        state = "library"
        pin = layer = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                keyword = fields[0]
                if state == "library":
                    if keyword == "MACRO":
                        state = "macro"
                    elif keyword == "UNITS":
                        state = "units"
                    elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and fields != ["END", "LIBRARY"]:
                        faults.append(f"line {number} is not read: {line.strip()}")
                elif state == "units":
                    if fields == ["END", "UNITS"]:
                        state = "library"
                elif state == "macro":
                    if keyword == "PIN":
                        pin = {"name": fields[1], "statements": {}, "antenna": [], "shapes": []}
                        self.pins.append(pin)
                        state = "pin"
                    elif keyword == "OBS":
                        state = "obs"
                    elif keyword == "SIZE":
                        self.size = (float(fields[1]), float(fields[3]))
                    elif keyword == "END":
                        state = "library"
                    elif keyword not in MACRO_STATEMENTS:
                        faults.append(f"line {number} is not read: {line.strip()}")
                elif state == "pin":
                    if keyword == "PORT":
                        state = "port"
                    elif keyword.startswith("ANTENNA"):
                        pin["antenna"].append(fields)
                    elif keyword in PIN_STATEMENTS:
                        pin["statements"][keyword] = fields[1]
                    elif fields == ["END", pin["name"]]:
                        state = "macro"
                    else:
                        faults.append(f"line {number} is not read: {line.strip()}")
                elif state in ("port", "obs"):
                    if keyword == "LAYER":
                        layer = fields[1]
                    elif keyword == "RECT":
                        box = tuple(float(field) for field in fields[1:5])
                        if state == "port":
                            pin["shapes"].append((layer, box))
                        else:
                            self.obstructions.setdefault(layer, []).append(box)
                    elif fields == ["END"]:
                        state = "pin" if state == "port" else "macro"
                    else:
                        faults.append(f"line {number} is not read: {line.strip()}")
        if state != "library":
            faults.append(f"{path} ends inside a {state} section")


def read_def_ports(path):
    """{port: special} from the DEF's PINS section, and the count that the section declares."""
    ports = {}
    declared = None
    with open(path) as handle:
        inside = False
        for line in handle:
            fields = line.split()
            if fields[:1] == ["PINS"]:
                inside = True
                declared = int(fields[1])
            elif inside and fields == ["END", "PINS"]:
                break
            elif inside and fields[:1] == ["-"]:
                name = fields[1].replace("\\", "")
                ports[name] = False
            if inside and "SPECIAL" in fields:
                ports[name] = True
    return ports, declared


def overlaps(a, b, margin=1e-4):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def union_area(boxes):
    if not boxes:
        return 0.0
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    faults = []
    value, number, words = read_settings(arguments.settings)
    pitches = read_layers(arguments.tech_lef)
    abstract = Abstract(arguments.lef, faults)
    ports, declared = read_def_ports(arguments.def_file)

    # outline and keep-out
    width, height = number("die_width"), number("die_height")
    die = (0.0, 0.0, width, height)
    keepout = (width - number("keepout_size"), height - number("keepout_size"), width, height)
    if abstract.size is None or abs(abstract.size[0] - width) > 0.005 or abs(abstract.size[1] - height) > 0.005:
        faults.append(f"size {abstract.size}, the die is {width} x {height}")

    # ports
    if declared is None or declared != len(ports):
        faults.append(f"the DEF declares {declared} ports and lists {len(ports)}")
    counts = {}
    for pin in abstract.pins:
        counts[pin["name"]] = counts.get(pin["name"], 0) + 1
    faults += [f"port {name} of the DEF is missing" for name in ports if name not in counts]
    faults += [f"pin {name} is written {count} times" for name, count in counts.items() if count > 1]
    faults += [f"pin {name} is no port of the DEF" for name in counts if name not in ports]

    # signal pins: planned edge and layer, and antenna data
    horizontal, vertical = value("horizontal_pin_layer"), value("vertical_pin_layer")
    plan = [(pattern, "west", horizontal) for pattern in words("west_pins")]
    plan += [(pattern, "east", horizontal) for pattern in words("east_pins")]
    for group in ("south_west_pins", "south_clock_pins", "south_east_pins"):
        plan += [(pattern, "south", vertical) for pattern in words(group)]
    supplies = {"VDD": "POWER", "VSS": "GROUND"}
    for pin in abstract.pins:
        name, statements, shapes = pin["name"], pin["statements"], pin["shapes"]
        if not shapes:
            faults.append(f"pin {name} has no shape")
            continue
        if name in supplies:
            continue
        if ports.get(name):
            faults.append(f"pin {name} is a supply port in the DEF")
            continue
        rule = next(((side, layer) for pattern, side, layer in plan if matches(name, [pattern])), None)
        if rule is None:
            faults.append(f"pin {name} has no planned edge")
            continue
        side, planned_layer = rule
        for layer, box in shapes:
            on_edge = {"west": box[0] <= 1e-6, "east": box[2] >= width - 1e-6, "south": box[1] <= 1e-6}[side]
            if not on_edge:
                faults.append(f"pin {name} at {box[0]:.2f} {box[1]:.2f} is off the {side} edge")
            if layer != planned_layer:
                faults.append(f"pin {name} on {layer}, planned {planned_layer}")
            if side == "east" and box[3] > keepout[1]:
                faults.append(f"pin {name} lies beside the keep-out")
        direction = statements.get("DIRECTION")
        kinds = {"INPUT": ["ANTENNAGATEAREA"], "OUTPUT": ["ANTENNADIFFAREA"]}.get(direction)
        if kinds is None:
            faults.append(f"pin {name} has direction {direction}")
            continue
        for kind in kinds:
            given = [fields for fields in pin["antenna"] if fields[0] == kind]
            if not given:
                faults.append(f"pin {name} has no {kind}")
            elif any(len(fields) < 4 or fields[2] != "LAYER" or fields[3] not in pitches for fields in given):
                faults.append(f"pin {name} gives {kind} without a layer of the kit")

    # supply pins
    for name, use in supplies.items():
        pin = next((pin for pin in abstract.pins if pin["name"] == name), None)
        if pin is None:
            faults.append(f"supply pin {name} is missing")
            continue
        if pin["statements"].get("USE") != use or pin["statements"].get("DIRECTION") != "INOUT":
            faults.append(f"supply pin {name} is not USE {use} with DIRECTION INOUT")
        layers = sorted({layer for layer, box in pin["shapes"]})
        if layers != ["TopMetal2"]:
            faults.append(f"supply pin {name} on {layers}, planned TopMetal2")

    # obstructions: the whole block but the keep-out and the pins' surroundings, and never over a pin
    outside_parts = [(0.0, 0.0, width, keepout[1]), (0.0, keepout[1], keepout[0], height)]
    outside = sum(area(part) for part in outside_parts)
    summary = []
    for layer, pitch in pitches.items():
        boxes = abstract.obstructions.get(layer, [])
        inside = [box for box in boxes if overlaps(box, keepout)]
        if inside:
            faults.append(f"{len(inside)} {layer} obstructions enter the keep-out, such as {inside[0]}")
        openings = 0.0
        for pin in abstract.pins:
            for pin_layer, box in pin["shapes"]:
                if pin_layer != layer:
                    continue
                if any(overlaps(obstruction, box) for obstruction in boxes):
                    faults.append(f"an obstruction on {layer} covers pin {pin['name']}")
                if pin["name"] in supplies:
                    band = (0.0, box[1] - 2 * pitch, width, box[3] + 2 * pitch) if box[2] - box[0] >= box[3] - box[1] \
                        else (box[0] - 2 * pitch, 0.0, box[2] + 2 * pitch, height)
                else:
                    band = (box[0] - 2 * pitch, box[1] - 2 * pitch, box[2] + 2 * pitch, box[3] + 2 * pitch)
                openings += area(clip(band, die))
        parts = [clip(box, part) for box in boxes for part in outside_parts]
        covered = union_area([part for part in parts if area(part) > 0])
        if covered < outside - openings - 1e-3:
            faults.append(f"{layer} obstructions cover {covered:.0f} um2 of the {outside:.0f} um2 outside the keep-out, "
                          f"and the pins explain at most {openings:.0f} um2 open")
        summary.append(f"{layer} {len(boxes)} rectangles {100 * covered / outside:.2f}%")
    faults += [f"obstruction on {layer}, which is no routing or cut layer" for layer in abstract.obstructions if layer not in pitches]

    for fault in faults:
        print(f"FAIL {fault}")
    print("obstructions, share of the block outside the keep-out: " + ", ".join(summary))
    verdict = "PASS" if not faults else f"FAIL, {len(faults)} faults"
    print(f"check-abstract: {verdict} ({arguments.lef}: {len(abstract.pins)} pins, {len(ports)} ports in the DEF)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
