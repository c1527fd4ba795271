#!/usr/bin/env python3

import argparse
import collections
import hashlib
import re
import struct
import sys

# record types whose payload starts with two creation and modification dates
DATED_RECORDS = {0x0102, 0x0502}

ELEMENT_RECORDS = {0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x1500, 0x2D00}
TYPE_RECORDS = {0x0E02, 0x1602, 0x2A02, 0x2E02}
UNITS, ENDLIB, STRNAME, ENDEL, SNAME, COLROW, LAYER = 0x0305, 0x0400, 0x0606, 0x1100, 0x1206, 0x1302, 0x0D02

# the layers a change in metal may touch, bottom to top; every datatype of each counts
ROUTING_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def digest(path):
    records = 0
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: truncated record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {position}")
        payload = data[position + 4:position + length]
        if kind in DATED_RECORDS:
            payload = bytes(24) + payload[24:]
        hasher.update(struct.pack(">HH", length, kind) + payload)
        records += 1
        position += length
        if kind == 0x0400:
            break
    return hasher.hexdigest(), records


# elements of every structure by (layer, datatype), or by the structure they place
class Layout:

    def __init__(self, path):
        self.path = path
        self.units = b""
        self.shapes = {}
        self.placements = {}
        self.copies = {}
        self.read()

    def read(self):
        with open(self.path, "rb") as stream:
            data = stream.read()
        unpack = struct.unpack_from
        size = len(data)
        position = 0
        shapes = placements = copies = None
        start = layer = datatype = reference = None
        repeat = 1
        while position < size:
            if position + 4 > size:
                raise SystemExit(f"{self.path}: truncated record header at byte {position}")
            length, kind = unpack(">HH", data, position)
            if length < 4 or position + length > size:
                raise SystemExit(f"{self.path}: bad record length {length} at byte {position}")
            if kind == ENDEL:
                element = data[start:position + length]
                if reference is None:
                    shapes[(layer, datatype)][element] += 1
                else:
                    placements[reference][element] += 1
                    copies[reference] += repeat
            elif kind in ELEMENT_RECORDS:
                start = position
                layer = reference = None
                datatype = 0
                repeat = 1
            elif kind == LAYER:
                layer = unpack(">h", data, position + 4)[0]
            elif kind in TYPE_RECORDS:
                datatype = unpack(">h", data, position + 4)[0]
            elif kind == SNAME:
                reference = data[position + 4:position + length].rstrip(b"\0").decode()
            elif kind == COLROW:
                columns, rows = unpack(">hh", data, position + 4)
                repeat = columns * rows
            elif kind == STRNAME:
                name = data[position + 4:position + length].rstrip(b"\0").decode()
                if name in self.shapes:
                    raise SystemExit(f"{self.path}: structure {name} is defined twice")
                shapes = self.shapes[name] = collections.defaultdict(collections.Counter)
                placements = self.placements[name] = collections.defaultdict(collections.Counter)
                copies = self.copies[name] = collections.Counter()
            elif kind == UNITS:
                self.units = data[position + 4:position + length]
            elif kind == ENDLIB:
                break
            position += length

    def tops(self):
        placed = set()
        for references in self.placements.values():
            placed.update(references)
        return sorted(set(self.shapes) - placed)

    # structures with shapes on routing layers only, at any depth, such as the router's vias
    def via_cells(self, routing):
        found = {}

        def check(name):
            if name not in found:
                found[name] = False
                found[name] = (name in self.shapes and len(self.shapes[name]) > 0
                               and all(layer in routing for layer, _ in self.shapes[name])
                               and all(check(reference) for reference in self.placements[name]))
            return found[name]

        return {name for name in self.shapes if check(name)}

    # shapes per layer with the vias placed expanded
    def flat_counts(self, name, vias, memo):
        if name not in memo:
            counts = collections.Counter({key: sum(elements.values()) for key, elements in self.shapes[name].items()})
            for reference, copies in self.copies[name].items():
                if reference in vias:
                    for key, count in self.flat_counts(reference, vias, memo).items():
                        counts[key] += copies * count
            memo[name] = counts
        return memo[name]


def layer_names(path):
    names = {}
    if path:
        with open(path) as stream:
            text = stream.read()
        for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def difference(before, after):
    return sum((before - after).values()), sum((after - before).values())


def compare_layers(base, changed, names, eco):
    routing = {layer for (layer, _), name in names.items() if name.split(".")[0] in ROUTING_LAYERS}
    order = {}
    for (layer, _), name in names.items():
        if name.split(".")[0] in ROUTING_LAYERS:
            order.setdefault(layer, ROUTING_LAYERS.index(name.split(".")[0]))
    base_vias = base.via_cells(routing)
    changed_vias = changed.via_cells(routing)
    vias = {name for name in base_vias | changed_vias
            if (name not in base.shapes or name in base_vias) and (name not in changed.shapes or name in changed_vias)}
    findings = []
    if base.units != changed.units:
        findings.append("the library units differ")
    if base.tops() != changed.tops():
        findings.append(f"the top structures differ: {' '.join(base.tops())} and {' '.join(changed.tops())}")

    # each changed element: a shape under its layer, a via under each of its layers, a cell as a placement
    where = collections.defaultdict(set)
    removed = collections.Counter()
    added = collections.Counter()
    cells = []
    base_memo = {}
    changed_memo = {}
    for name in sorted(set(base.shapes) | set(changed.shapes)):
        if name not in base.shapes or name not in changed.shapes:
            if name not in vias:
                cells.append(name + (" is new" if name in changed.shapes else " is gone"))
            continue
        differs = False
        for key in set(base.shapes[name]) | set(changed.shapes[name]):
            before = base.shapes[name].get(key, collections.Counter())
            after = changed.shapes[name].get(key, collections.Counter())
            if before != after:
                differs = True
                where[key].add(name)
                gone, new = difference(before, after)
                removed[key] += gone
                added[key] += new
        for reference in set(base.placements[name]) | set(changed.placements[name]):
            before = base.placements[name].get(reference, collections.Counter())
            after = changed.placements[name].get(reference, collections.Counter())
            if before == after:
                continue
            differs = True
            gone, new = difference(before, after)
            if reference in vias:
                counts = (changed.flat_counts(reference, vias, changed_memo) if reference in changed.shapes
                          else base.flat_counts(reference, vias, base_memo))
                for key, count in counts.items():
                    where[key].add(name)
                    removed[key] += gone * count
                    added[key] += new * count
            else:
                where["cells"].add(name)
                removed["cells"] += gone
                added["cells"] += new
        if differs and name not in vias and name not in base.tops():
            cells.append(name + " changed")

    # counts over the top and the cells, each via once per placement
    totals = []
    for layout, memo in ((base, base_memo), (changed, changed_memo)):
        total = collections.Counter()
        for name in layout.shapes:
            if name not in vias:
                total.update(layout.flat_counts(name, vias, memo))
                total["cells"] += sum(copies for reference, copies in layout.copies[name].items() if reference not in vias)
        totals.append(total)

    def label(key):
        return "cell placements" if key == "cells" else names.get(key, "unnamed")

    masks = sorted((key for key in where if key != "cells"), key=lambda key: (order.get(key[0], -1), key))
    rows = masks + (["cells"] if "cells" in where else [])
    if rows:
        print(f"{'layer':<8} {'name':<20} {'before':>9} {'after':>9} {'removed':>8} {'added':>8}  structures")
    for key in rows:
        number = "-" if key == "cells" else f"{key[0]}/{key[1]}"
        places = sorted(where.get(key, ()))
        shown = " ".join(places[:3]) + (f" and {len(places) - 3} more" if len(places) > 3 else "")
        print(f"{number:<8} {label(key):<20} {totals[0][key]:>9} {totals[1][key]:>9} {removed[key]:>8} {added[key]:>8}  {shown}")

    for key in masks:
        if key[0] not in routing:
            findings.append(f"base layer {label(key)} ({key[0]}/{key[1]}) changed in {' '.join(sorted(where[key])[:5])}")
    if "cells" in where:
        findings.append(f"cell placements changed: {removed['cells']} removed, {added['cells']} added")
    findings.extend(f"cell {cell}" for cell in cells)
    layers = " ".join(label(key) for key in masks) or "none"
    if not eco:
        return findings
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print(f"compare-gds: FAIL, {len(findings)} finding{'s' if len(findings) > 1 else ''} against a change in metal "
              f"only; changed layers: {layers}")
        return 1
    print(f"compare-gds: PASS, no base layer, cell or cell placement changed; changed layers: {layers}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files with their library and cell dates left out")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layer-names", help="layer properties of the kit (.lyp), for the names of the layers")
    parser.add_argument("--eco", action="store_true",
                        help="compare layer by layer and pass when only metals, vias and their labels changed")
    arguments = parser.parse_args()
    names = layer_names(arguments.layer_names)
    if arguments.eco and not any(name.split(".")[0] in ROUTING_LAYERS for name in names.values()):
        raise SystemExit("compare-gds: FAIL, --eco needs the layer names of the kit to tell metal from base layers")
    if arguments.eco:
        return compare_layers(Layout(arguments.first), Layout(arguments.second), names, True)

    first, first_records = digest(arguments.first)
    second, second_records = digest(arguments.second)
    if first == second:
        print(f"compare-gds: PASS, {first_records} records equal apart from dates (sha256 {first[:16]})")
        return 0
    findings = compare_layers(Layout(arguments.first), Layout(arguments.second), names, False)
    for finding in findings:
        print(f"finding: {finding}")
    print(f"compare-gds: FAIL, {first_records} and {second_records} records, sha256 {first[:16]} and {second[:16]}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
