#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

EDGES = ("west", "east", "south", "north")
BIT = re.compile(r"^(.+)\[(\d+)\]$")


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    state = "library"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            keyword = fields[0]
            if state == "library" and keyword == "MACRO":
                state = "macro"
            elif state == "macro" and keyword == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif state == "macro" and keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[fields[1]] = pin
                state = "pin"
            elif state == "macro" and keyword == "OBS":
                state = "obs"
            elif state == "macro" and fields[:1] == ["END"] and len(fields) == 2:
                state = "library"
            elif state == "pin" and keyword == "DIRECTION":
                pin["direction"] = fields[1]
            elif state == "pin" and keyword == "USE":
                pin["use"] = fields[1]
            elif state == "pin" and keyword == "PORT":
                state = "port"
            elif state == "pin" and keyword == "END":
                state = "macro"
            elif state == "port" and keyword == "LAYER":
                layer = fields[1]
            elif state == "port" and keyword == "RECT":
                try:
                    box = tuple(float(field) for field in fields[1:5])
                except ValueError:
                    sys.exit(f"{path}:{number}: unreadable rectangle: {line.strip()}")
                pin["shapes"].append((layer, box))
            elif state == "port" and fields == ["END"]:
                state = "pin"
            elif state == "obs" and fields == ["END"]:
                state = "macro"
    if size is None:
        sys.exit(f"{path}: no macro with a SIZE")
    if state != "library":
        sys.exit(f"{path}: ends inside a {state} section")
    if not pins:
        sys.exit(f"{path}: no pins")
    return size, pins


def edge_of(box, size, tolerance=1e-3):
    width, height = size
    if abs(box[0]) < tolerance:
        return "west"
    if abs(box[2] - width) < tolerance:
        return "east"
    if abs(box[1]) < tolerance:
        return "south"
    if abs(box[3] - height) < tolerance:
        return "north"
    return None


def place_signal_pins(pins, size):
    edges = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin {name} has {len(pin['shapes'])} shapes, one was expected")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, size)
        if edge is None:
            sys.exit(f"pin {name} at {box} lies on no edge")
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        edges[edge].append((along, name, pin["direction"], layer))
    for entries in edges.values():
        entries.sort()
    return edges


# runs of one bus whose index steps by one in one direction, with the same direction and layer
def group_pins(entries):
    groups = []
    for along, name, direction, layer in entries:
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if groups:
            last = groups[-1]
            step = None if index is None or last["last"] is None else index - last["last"]
            if (last["base"] == base and step in (1, -1) and last["step"] in (None, step)
                    and last["direction"] == direction and last["layer"] == layer):
                last.update(last=index, step=step, end=along, count=last["count"] + 1)
                continue
        groups.append({"base": base, "first": index, "last": index, "step": None, "direction": direction,
                       "layer": layer, "start": along, "end": along, "count": 1})
    return groups


def group_name(group):
    if group["first"] is None:
        return group["base"]
    if group["count"] == 1:
        return f"{group['base']}[{group['first']}]"
    return f"{group['base']}[{group['first']}:{group['last']}]"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def number(value):
    return f"{value:,.2f}"


def describe_stripes(boxes):
    horizontal = all(box[2] - box[0] > box[3] - box[1] for box in boxes)
    across, along = ("y", "x") if horizontal else ("x", "y")
    low, high = (1, 3) if horizontal else (0, 2)
    centres = sorted((box[low] + box[high]) / 2 for box in boxes)
    steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    centre_text = f"{across} {number(centres[0])} to {number(centres[-1])}"
    if len(steps) == 1:
        centre_text += f", pitch {number(steps.pop())}"
    spans = {}
    for box in boxes:
        key = (box[0], box[2]) if horizontal else (box[1], box[3])
        spans[key] = spans.get(key, 0) + 1
    extent_text = ", ".join(f"{along} {number(start)} to {number(end)} ({count})"
                            for (start, end), count in sorted(spans.items(), key=lambda item: -item[1]))
    widths = sorted({round(box[high] - box[low], 3) for box in boxes})
    return [centre_text, extent_text, " and ".join(f"{value:g}" for value in widths)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    size, pins = read_abstract(arguments.lef)
    edges = place_signal_pins(pins, size)
    width, height = size

    lines = [".. generated by scripts/pin_map.py from the abstract (make pin-map), not edited by hand", ""]
    lines += textwrap.wrap(f"The abstract is {number(width)} µm by {number(height)} µm with its origin at the "
                           "southwest corner. Coordinates are pin centres along the edge, and a bus range names "
                           "the bit at the first coordinate first.", 110) + [""]

    axis = {"west": "y", "east": "y", "south": "x", "north": "x"}
    place = {"west": "x = 0", "east": f"x = {number(width)}", "south": "y = 0", "north": f"y = {number(height)}"}
    for edge in EDGES:
        entries = edges[edge]
        if not entries:
            continue
        rows = []
        for group in group_pins(entries):
            pitch = (group["end"] - group["start"]) / (group["count"] - 1) if group["count"] > 1 else None
            rows.append([group_name(group), group["direction"].lower(), group["layer"], number(group["start"]),
                         number(group["end"]), str(group["count"]), number(pitch) if pitch else ""])
        title = f"{edge.capitalize()} edge ({place[edge]}), {len(entries)} pins"
        header = ["pins", "direction", "layer", f"from {axis[edge]} (µm)", f"to {axis[edge]} (µm)", "count",
                  "mean pitch (µm)"]
        lines += list_table(title, header, rows)

    rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, box in pin["shapes"]}):
            boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            rows.append([name, pin["use"].lower(), layer, str(len(boxes))] + describe_stripes(boxes))
    if not rows:
        sys.exit(f"{arguments.lef}: no supply pins")
    header = ["pin", "use", "layer", "stripes", "centres (µm)", "extent (µm)", "width (µm)"]
    lines += list_table("Supply pins", header, rows)

    total = sum(len(entries) for entries in edges.values())
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"pin-map: {total} signal pins ("
          + ", ".join(f"{edge} {len(edges[edge])}" for edge in EDGES) + f") and {len(rows)} supply pin layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
