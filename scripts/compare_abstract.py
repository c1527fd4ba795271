#!/usr/bin/env python3
"""Compare two abstracts of the block in size, pins (direction, use, layers and shapes) and obstructions.

Antenna data and other pin properties follow the cells inside and are left out.
"""
import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="abstract of the earlier release")
    parser.add_argument("--abstract", required=True, help="abstract to compare")
    args = parser.parse_args()
    base_size, base_pins, base_obstructions = parse(args.base)
    size, pins, obstructions = parse(args.abstract)
    if not base_pins or not base_obstructions:
        sys.exit(f"error: {args.base} has no pins or no obstructions")
    faults = []
    if size != base_size:
        faults.append(f"size {size[0]} by {size[1]} against {base_size[0]} by {base_size[1]}")
    for name in sorted(set(base_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in base_pins:
            faults.append(f"pin {name} is new")
        elif pins[name] != base_pins[name]:
            faults.append(f"pin {name} differs: {pins[name]} against {base_pins[name]}")
    if obstructions != base_obstructions:
        faults.append(f"obstructions differ: {len(obstructions)} shapes against {len(base_obstructions)}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    shapes = sum(len(pin[2]) for pin in pins.values())
    if faults:
        print(f"compare-abstract: FAIL, {len(faults)} differences from {args.base}")
        sys.exit(1)
    print(f"compare-abstract: PASS, size, {len(pins)} pins ({shapes} shapes) and {len(obstructions)} obstruction "
          f"shapes equal those of {args.base}")


if __name__ == "__main__":
    main()
