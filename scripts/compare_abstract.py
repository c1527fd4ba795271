#!/usr/bin/env python3
"""Compare an abstract of the block with an earlier one, exactly or in pin order alone.

The earlier abstract is a LEF, or a digest of one that --write-digest made, so that a release's abstract can be
held without committing the view. Antenna data and other pin properties follow the cells inside and are left out.
"""
import argparse
import hashlib
import os
import re
import sys

SIDES = ("west", "east", "south", "north")
EDGE_TOLERANCE = 0.005


def parse(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        sys.exit(f"error: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"error: no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = pin.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", block)
        use = re.search(r"USE\s+(\S+)\s*;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(.*?)\s*;", line)
            if found:
                shapes.append((layer, tuple(round(float(value), 3) for value in found.group(1).split())))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    obstructions = []
    block = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(.*?)\s*;", line)
            if found:
                obstructions.append((layer, tuple(round(float(value), 3) for value in found.group(1).split())))
    return (size.group(1), size.group(2)), pins, sorted(obstructions)


def shapes_hash(shapes):
    return hashlib.sha256(repr(shapes).encode()).hexdigest()[:16]


def is_supply(use):
    return use in ("POWER", "GROUND")


def placement(size, pins):
    """Side, order along the side (from 1) and position along the side of every signal pin, and the faults found.

    A pin's side is the one edge of the SIZE box that the bounding box of its shapes touches. West and east pins are
    counted from south to north by the middle of their shapes, south and north pins from west to east.
    """
    width, height = float(size[0]), float(size[1])
    faults = []
    along = {side: [] for side in SIDES}
    for name, (direction, use, shapes) in pins.items():
        if is_supply(use):
            continue
        if not shapes:
            faults.append(f"pin {name} has no shapes")
            continue
        x0 = min(box[0] for layer, box in shapes)
        y0 = min(box[1] for layer, box in shapes)
        x1 = max(box[2] for layer, box in shapes)
        y1 = max(box[3] for layer, box in shapes)
        edges = {"west": x0 <= EDGE_TOLERANCE, "east": x1 >= width - EDGE_TOLERANCE,
                 "south": y0 <= EDGE_TOLERANCE, "north": y1 >= height - EDGE_TOLERANCE}
        touched = [side for side in SIDES if edges[side]]
        if len(touched) != 1:
            faults.append(f"pin {name} touches {' and '.join(touched) or 'no'} edge{'s' if len(touched) > 1 else ''}")
            continue
        side = touched[0]
        position = round((y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2, 3)
        along[side].append((position, name))
    result = {}
    for side, entries in along.items():
        entries.sort()
        for (position, name), following in zip(entries, entries[1:] + [(None, None)]):
            if position == following[0]:
                faults.append(f"pins {name} and {following[1]} share {position} on the {side} edge")
        for order, (position, name) in enumerate(entries, 1):
            result[name] = (side, order, position)
    return result, faults


def layer_list(shapes):
    return ",".join(sorted({layer for layer, box in shapes}))


def digest(size, pins, obstructions):
    """The digest's lines: size, one line a pin, and the obstructions' count and hash."""
    places, faults = placement(size, pins)
    if faults:
        sys.exit("error: " + "; ".join(faults[:5]))
    lines = [f"size {size[0]} {size[1]}"]
    for name in sorted(pins):
        direction, use, shapes = pins[name]
        side, order, position = places.get(name, ("-", "-", "-"))
        lines.append(f"pin {name} {direction} {use} {layer_list(shapes)} {side} {order} {position} "
                     f"{len(shapes)} {shapes_hash(shapes)}")
    lines.append(f"obstructions {len(obstructions)} {shapes_hash(obstructions)}")
    return lines


def read_digest(path):
    """Size, pins and obstructions of a digest; digests before release 1.5 carry no layers, sides or order."""
    size, pins, obstructions = None, {}, None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "size" and len(fields) == 3:
            size = (fields[1], fields[2])
        elif fields[0] == "pin" and len(fields) == 6:
            pins[fields[1]] = {"direction": fields[2], "use": fields[3], "shapes": (int(fields[4]), fields[5])}
        elif fields[0] == "pin" and len(fields) == 10:
            name, direction, use, layers, side, order, position, count, hashed = fields[1:]
            pins[name] = {"direction": direction, "use": use, "shapes": (int(count), hashed), "layers": layers}
            if not is_supply(use):
                pins[name]["place"] = (side, int(order), float(position))
        elif fields[0] == "obstructions" and len(fields) == 3:
            obstructions = (int(fields[1]), fields[2])
        else:
            sys.exit(f"error: {path}:{number}: unparsed line: {line.strip()}")
    if size is None or obstructions is None or not pins:
        sys.exit(f"error: {path} lacks the size, the pins or the obstructions")
    return size, pins, obstructions


def summary(size, pins, obstructions):
    """A LEF's abstract in the digest's terms."""
    places, faults = placement(size, pins)
    records = {}
    for name, (direction, use, shapes) in pins.items():
        records[name] = {"direction": direction, "use": use, "shapes": (len(shapes), shapes_hash(shapes)),
                         "layers": layer_list(shapes), "rectangles": shapes}
        if name in places:
            records[name]["place"] = places[name]
    return size, records, (len(obstructions), shapes_hash(obstructions)), faults


def compare_exact(size, pins, obstructions, base_size, base_pins, base_obstructions):
    faults = []
    if size != base_size:
        faults.append(f"size {size[0]} by {size[1]} against {base_size[0]} by {base_size[1]}")
    for name in sorted(set(base_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in base_pins:
            faults.append(f"pin {name} is new")
        else:
            key = "rectangles" if "rectangles" in base_pins[name] else "shapes"
            new = (pins[name]["direction"], pins[name]["use"], pins[name][key])
            old = (base_pins[name]["direction"], base_pins[name]["use"], base_pins[name][key])
            if new != old:
                faults.append(f"pin {name} differs: {new} against {old}")
    if obstructions != base_obstructions:
        faults.append(f"obstructions differ: {obstructions[0]} shapes against {base_obstructions[0]}")
    return faults


def compare_pin_order(pins, base_pins, base):
    # supply pins are straps of the power grid, which follows the outline, so only their kind and layers are held
    faults = []
    for name in sorted(set(base_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
            continue
        if name not in base_pins:
            faults.append(f"pin {name} is new")
            continue
        new, old = pins[name], base_pins[name]
        if "layers" not in old:
            sys.exit(f"error: {base} records no layers, sides or order; write its digest anew with --write-digest")
        for key in ("direction", "use", "layers"):
            if new[key] != old[key]:
                faults.append(f"pin {name} {key} {new[key]} against {old[key]}")
        if "place" in new and "place" in old and new["place"][0] != old["place"][0]:
            faults.append(f"pin {name} on the {new['place'][0]} side against {old['place'][0]}")

    # order of the pins that stay on a side, so that one moved pin does not renumber its neighbours
    for side in SIDES:
        kept = [name for name in pins if name in base_pins and pins[name].get("place", ("",))[0] == side
                and base_pins[name].get("place", ("",))[0] == side]
        sequence = sorted(kept, key=lambda name: pins[name]["place"][1])
        base_sequence = sorted(kept, key=lambda name: base_pins[name]["place"][1])
        misplaced = [(name, base_name) for name, base_name in zip(sequence, base_sequence) if name != base_name]
        if misplaced:
            name, base_name = misplaced[0]
            faults.append(f"{side} side: pin {name} stands where {base} has {base_name}, "
                          f"{len(misplaced)} of {len(kept)} pins out of order")
    return faults


def displacements(pins, base_pins):
    moves = {side: [] for side in SIDES}
    for name, record in pins.items():
        old = base_pins.get(name, {}).get("place")
        if "place" in record and old and record["place"][0] == old[0]:
            moves[old[0]].append((abs(record["place"][2] - old[2]), name))
    return moves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", help="abstract (LEF) of the earlier release")
    parser.add_argument("--base-digest", help="digest of the earlier release's abstract, from --write-digest")
    parser.add_argument("--abstract", required=True, help="abstract to compare")
    parser.add_argument("--same-pin-order", action="store_true",
                        help="for a new outline: hold pin names, directions, uses, layers, sides and order along "
                             "each side, and only report the size and the pins' displacement")
    parser.add_argument("--write-digest", help="write the abstract's digest to this file and compare nothing")
    parser.add_argument("--title", default="", help="first comment line of the digest")
    args = parser.parse_args()
    for path in (args.abstract, args.base, args.base_digest):
        if path and not os.path.isfile(path):
            sys.exit(f"error: {path} is missing")
    size, pins, obstructions = parse(args.abstract)
    if args.write_digest:
        header = ["# generated by scripts/compare_abstract.py --write-digest, not edited by hand"]
        if args.title:
            header.append(f"# {args.title}")
        lines = digest(size, pins, obstructions)
        with open(args.write_digest, "w") as handle:
            handle.write("\n".join(header + lines) + "\n")
        return
    if bool(args.base) == bool(args.base_digest):
        sys.exit("error: give one of --base and --base-digest")

    base = args.base or args.base_digest
    size, pins, obstructions, faults = summary(size, pins, obstructions)
    if args.base_digest:
        base_size, base_pins, base_obstructions = read_digest(args.base_digest)
        base_faults = []
    else:
        base_size, base_pins, base_obstructions, base_faults = summary(*parse(args.base))
    if not base_pins or not base_obstructions[0]:
        sys.exit(f"error: {base} has no pins or no obstructions")

    if args.same_pin_order:
        faults = [f"{args.abstract}: {fault}" for fault in faults] + [f"{base}: {fault}" for fault in base_faults]
        faults += compare_pin_order(pins, base_pins, base)
    else:
        faults = compare_exact(size, pins, obstructions, base_size, base_pins, base_obstructions)
    for fault in faults[:20]:
        print(f"FAIL {fault}")

    if args.same_pin_order:
        print(f"size {base_size[0]} by {base_size[1]} in {base}, {size[0]} by {size[1]} in {args.abstract}")
        for side, moves in displacements(pins, base_pins).items():
            if moves:
                largest, name = max(moves)
                mean = sum(move for move, name in moves) / len(moves)
                print(f"{side}: {len(moves)} pins, displacement along the side largest {largest:.2f} um ({name}), "
                      f"mean {mean:.2f} um")
        signals = sum(1 for record in pins.values() if not is_supply(record["use"]))
        if faults:
            print(f"compare-abstract: FAIL, {len(faults)} differences in pin order from {base}")
            sys.exit(1)
        print(f"compare-abstract: PASS, {signals} signal pins keep the names, directions, uses, layers, sides and "
              f"order along each side of {base}, and {len(pins) - signals} supply pins their kind and layers")
        return

    if faults:
        print(f"compare-abstract: FAIL, {len(faults)} differences from {base}")
        sys.exit(1)
    shapes = sum(record["shapes"][0] for record in pins.values())
    print(f"compare-abstract: PASS, size, {len(pins)} pins ({shapes} shapes) and {obstructions[0]} obstruction "
          f"shapes equal those of {base}")


if __name__ == "__main__":
    main()
