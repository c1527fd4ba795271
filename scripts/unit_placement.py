#!/usr/bin/env python3
"""Where each unit's named cells, the SRAMs and the blockages stand in a placed DEF."""

import argparse
import re
import statistics
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    cells = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            kind = "placement" if "PLACEMENT" in entry else "routing"
            soft = "SOFT" in entry
            layer = re.search(r"LAYER\s+(\S+)", entry)
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                blockages.append((kind, soft, layer.group(1) if layer else "", [int(v) / units for v in box]))
    return cells, blockages


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--core-prefix", default="", help="instance path of the core, such as the derivative's u_store.")
    arguments = parser.parse_args()
    cells, blockages = read_def(arguments.def_file)

    print("macro | master | x | y | orientation")
    for name, master, x, y, orientation in sorted(cells, key=lambda cell: (cell[3], cell[2])):
        if master == arguments.macro:
            print(f"{name} | {master} | {x:.2f} | {y:.2f} | {orientation}")

    # named cells by unit; synthesis leaves names on registers and on cells inside kept hierarchy
    groups = {}
    for name, master, x, y, orientation in cells:
        if master == arguments.macro or master.startswith("sg13g2_fill") or "." not in name:
            continue
        if arguments.core_prefix and name.startswith(arguments.core_prefix):
            name = name[len(arguments.core_prefix):]
        groups.setdefault(name.split(".")[0], []).append((x, y))
    print("unit | cells | x mean | x 10% | x 90% | y mean | y 10% | y 90%")
    for unit in sorted(groups):
        xs = [x for x, _ in groups[unit]]
        ys = [y for _, y in groups[unit]]
        print(f"{unit} | {len(xs)} | {statistics.mean(xs):.0f} | {percentile(xs, 0.1):.0f} | {percentile(xs, 0.9):.0f}"
              f" | {statistics.mean(ys):.0f} | {percentile(ys, 0.1):.0f} | {percentile(ys, 0.9):.0f}")

    print("blockage | soft | layer | x0 | y0 | x1 | y1")
    for kind, soft, layer, box in blockages:
        print(f"{kind} | {'soft' if soft else 'hard'} | {layer or '-'} | " + " | ".join(f"{value:.2f}" for value in box))


if __name__ == "__main__":
    main()
