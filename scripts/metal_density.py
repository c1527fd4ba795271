#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time
import tkinter

import klayout.db as db
import numpy

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# the kit's global rule of each layer, and which layers its window rule covers
GLOBAL_RULES = {
    "Metal1": ("M1.j", "M1.k", "M1_j", "M1_k"),
    "Metal2": ("M2.j", "M2.k", "Mn_j", "Mn_k"),
    "Metal3": ("M3.j", "M3.k", "Mn_j", "Mn_k"),
    "Metal4": ("M4.j", "M4.k", "Mn_j", "Mn_k"),
    "Metal5": ("M5.j", "M5.k", "Mn_j", "Mn_k"),
    "TopMetal1": ("TM1.c", "TM1.d", "TM1_c", "TM1_d"),
    "TopMetal2": ("TM2.c", "TM2.d", "TM2_c", "TM2_d"),
}
WINDOW_RULE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def read_layer_map(path):
    drawing = {}
    fill = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
            if "NET" in purposes:
                drawing[name] = (layer, datatype)
            elif "FILL" in purposes:
                fill[name] = (layer, datatype)
    missing = [name for name in LAYERS if name not in drawing or name not in fill]
    if missing:
        sys.exit(f"{path}: no drawing or fill entry for {', '.join(missing)}")
    return drawing, fill


def read_rules(path):
    with open(path) as handle:
        rules = json.load(handle)["drc_rules"]
    names = {key for rule in GLOBAL_RULES.values() for key in rule[2:]} | {"MFil_h", "MFil_k", "MFil_h_w"}
    missing = sorted(name for name in names if name not in rules)
    if missing:
        sys.exit(f"{path}: no value for {', '.join(missing)}")
    return {name: float(rules[name]) for name in names}


def read_outline(path):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")

    def number(name):
        return float(interpreter.eval(f"set ::{name}"))

    margin_x, margin_y = number("core_margin_x"), number("core_margin_y")
    core = (margin_x, margin_y, margin_x + number("core_width"), margin_y + number("core_height"))
    die = (0.0, 0.0, core[2] + margin_x, core[3] + margin_y)
    size = number("keepout_size")
    keepout = (die[2] - size, die[3] - size, die[2], die[3])
    return die, core, keepout


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def percent(value):
    return f"{100 * value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--rules", required=True, help="rule values of the kit's DRC deck")
    parser.add_argument("--settings", required=True, help="the flow's settings with the outline and keep-out")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tile", type=float, default=16.0, help="tile edge in um; windows step by one tile")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    started = time.time()

    drawing, fill = read_layer_map(arguments.map)
    rules = read_rules(arguments.rules)
    die, core, keepout = read_outline(arguments.settings)
    window = rules["MFil_h_w"]
    if abs(window / arguments.tile - round(window / arguments.tile)) > 1e-9:
        sys.exit(f"the tile of {arguments.tile} um does not divide the {window:g} um window")

    # read
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        sys.exit(f"{arguments.gds}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"{arguments.gds}: {len(tops)} top cells, one was expected")
    top = tops[0]
    dbu = layout.dbu
    extent = top.dbbox()
    if max(abs(a - b) for a, b in zip((extent.left, extent.bottom, extent.right, extent.top), die)) > 0.01:
        sys.exit(f"{arguments.gds}: the layout spans {extent}, the die is {die}")

    # layers
    indexes = {}
    fill_shapes = {}
    for name in LAYERS:
        index = layout.find_layer(*drawing[name])
        if index is None or db.Region(top.begin_shapes_rec(index)).is_empty():
            sys.exit(f"{arguments.gds}: no drawn shapes on {name} ({drawing[name][0]}/{drawing[name][1]})")
        indexes[name] = index
        fill_index = layout.find_layer(*fill[name])
        fill_shapes[name] = 0 if fill_index is None else db.Region(top.begin_shapes_rec(fill_index)).count()

    # area per tile, over the die and over the core less the keep-out
    core_south = (core[0], core[1], core[2], min(core[3], keepout[1]))
    core_north = (core[0], keepout[1], min(core[2], keepout[0]), core[3])
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    processor.tile_origin(die[0], die[1])
    processor.frame = db.DBox(*die)
    processor.var("south", db.DBox(*core_south).to_itype(dbu))
    processor.var("north", db.DBox(*core_north).to_itype(dbu))
    terms = []
    for number, name in enumerate(LAYERS):
        processor.input(f"layer{number}", layout, top.cell_index(), indexes[name])
        # Region.area of an empty box is the whole area, so tiles outside a core part are skipped
        terms.append(f"layer{number}.area(_tile.bbox)")
        terms.append(f"(s.empty ? 0 : layer{number}.area(s)) + (n.empty ? 0 : layer{number}.area(n))")

    class Receiver(db.TileOutputReceiver):
        def __init__(self):
            self.tiles = {}

        def put(self, column, row, tile, value, unit, clip):
            self.tiles[(column, row)] = value

    receiver = Receiver()
    processor.output("areas", receiver)
    processor.queue("var s = _tile.bbox & south; var n = _tile.bbox & north; _output(areas, [" + ", ".join(terms) + "])")
    processor.execute("metal density")

    columns = 1 + max(column for column, row in receiver.tiles)
    rows = 1 + max(row for column, row in receiver.tiles)
    if len(receiver.tiles) != columns * rows:
        sys.exit(f"tiling returned {len(receiver.tiles)} of {columns * rows} tiles")
    areas = numpy.zeros((2 * len(LAYERS), columns, rows))
    for (column, row), values in receiver.tiles.items():
        areas[:, column, row] = values
    areas *= dbu * dbu

    # windows of the rule's size, stepped by one tile and lying wholly on the die
    span = int(round(window / arguments.tile))
    fit_x = int((die[2] - die[0] - window) // arguments.tile) + 1
    fit_y = int((die[3] - die[1] - window) // arguments.tile) + 1
    if fit_x < 1 or fit_y < 1:
        sys.exit(f"no {window:g} um window fits the die")

    die_area = box_area(die)
    core_area = box_area(core_south) + box_area(core_north)
    results = []
    for number, name in enumerate(LAYERS):
        tiles = areas[2 * number]
        sums = numpy.zeros((columns + 1, rows + 1))
        sums[1:, 1:] = tiles.cumsum(axis=0).cumsum(axis=1)
        windows = (sums[span:span + fit_x, span:span + fit_y] - sums[:fit_x, span:span + fit_y]
                   - sums[span:span + fit_x, :fit_y] + sums[:fit_x, :fit_y]) / (window * window)
        lowest = numpy.unravel_index(numpy.argmin(windows), windows.shape)
        highest = numpy.unravel_index(numpy.argmax(windows), windows.shape)
        results.append({
            "name": name,
            "die": tiles.sum() / die_area,
            "core": areas[2 * number + 1].sum() / core_area,
            "lowest": (windows[lowest], [die[0] + lowest[0] * arguments.tile, die[1] + lowest[1] * arguments.tile]),
            "highest": (windows[highest], [die[0] + highest[0] * arguments.tile, die[1] + highest[1] * arguments.tile]),
        })

    # table
    header = ["layer", "GDS layer", "die (%)", "core less keep-out (%)", f"lowest {window:g} µm window (%)",
              f"highest {window:g} µm window (%)", "fill shapes", "global rule (%)", "window rule (%)"]
    table = []
    for result in results:
        name = result["name"]
        low_rule, high_rule, low_key, high_key = GLOBAL_RULES[name]
        number = LAYERS.index(name) + 1
        window_rule = (f"{100 * rules['MFil_h']:g} to {100 * rules['MFil_k']:g} (M{number}Fil.h, M{number}Fil.k)"
                       if name in WINDOW_RULE_LAYERS else "none")
        table.append([name, f"{drawing[name][0]}/{drawing[name][1]}", percent(result["die"]), percent(result["core"]),
                      f"{percent(result['lowest'][0])} at ({result['lowest'][1][0]:g}, {result['lowest'][1][1]:g})",
                      f"{percent(result['highest'][0])} at ({result['highest'][1][0]:g}, {result['highest'][1][1]:g})",
                      str(fill_shapes[name]),
                      f"{100 * rules[low_key]:g} to {100 * rules[high_key]:g} ({low_rule}, {high_rule})", window_rule])

    title = f"Metal density of {os.path.basename(arguments.gds)}"
    lines = [title, "=" * len(title), "",
             f"Drawn shapes (datatype 0), merged. Die {die[2] - die[0]:g} x {die[3] - die[1]:g} µm, core less the "
             f"keep-out {core_area:,.0f} µm². Windows of {window:g} x {window:g} µm lie wholly on the die and step "
             f"by {arguments.tile:g} µm; each is named by its southwest corner.", ""]
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"metal-density: {len(LAYERS)} layers of {arguments.gds} in {time.time() - started:.1f} s, "
          f"{columns} x {rows} tiles of {arguments.tile:g} µm, {arguments.threads} threads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
