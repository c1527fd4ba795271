#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
import tkinter
import xml.etree.ElementTree

import klayout.db as db
import numpy

# purposes that the kit's density deck adds and takes away on each layer
COUNTED = {
    "Activ": (("drawing", "filler", "mask"), ()),
    "GatPoly": (("drawing", "filler"), ()),
    **{name: (("drawing", "filler"), ("slit",))
       for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")},
}
LAYERS = tuple(COUNTED)

# names and value keys of each layer's global and window rules, the lower bound first (GFil.g has no upper bound)
GLOBAL_RULES = {
    "Activ": ("AFil.g", "AFil.g1", "AFil_g", "AFil_g1"),
    "GatPoly": ("GFil.g", None, "GFil_g", None),
    "Metal1": ("M1.j", "M1.k", "M1_j", "M1_k"),
    "Metal2": ("M2.j", "M2.k", "Mn_j", "Mn_k"),
    "Metal3": ("M3.j", "M3.k", "Mn_j", "Mn_k"),
    "Metal4": ("M4.j", "M4.k", "Mn_j", "Mn_k"),
    "Metal5": ("M5.j", "M5.k", "Mn_j", "Mn_k"),
    "TopMetal1": ("TM1.c", "TM1.d", "TM1_c", "TM1_d"),
    "TopMetal2": ("TM2.c", "TM2.d", "TM2_c", "TM2_d"),
}
WINDOW_RULES = {
    "Activ": ("AFil.g2", "AFil.g3", "AFil_g2", "AFil_g3", "AFil_g_w"),
    **{f"Metal{number}": (f"M{number}Fil.h", f"M{number}Fil.k", "MFil_h", "MFil_k", "MFil_h_w")
       for number in range(1, 6)},
}


def read_layers(path):
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        sys.exit(f"{path}: {error}")
    sources = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source or "").strip())
        if name and match:
            sources[name.strip()] = (int(match.group(1)), int(match.group(2)))
    layers = {}
    missing = []
    for name, (added, removed) in COUNTED.items():
        purposes = {}
        for purpose in added + removed:
            if f"{name}.{purpose}" in sources:
                purposes[purpose] = sources[f"{name}.{purpose}"]
            else:
                missing.append(f"{name}.{purpose}")
        layers[name] = purposes
    if missing:
        sys.exit(f"{path}: no layer {', '.join(missing)}")
    return layers


def read_rules(path):
    with open(path) as handle:
        rules = json.load(handle)["drc_rules"]
    names = {key for rule in GLOBAL_RULES.values() for key in rule[2:] if key}
    names |= {key for rule in WINDOW_RULES.values() for key in rule[2:]}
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


def rule_text(low_value, high_value, low_name, high_name):
    if high_name is None:
        return f"{100 * low_value:g} or more ({low_name})"
    return f"{100 * low_value:g} to {100 * high_value:g} ({low_name}, {high_name})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties, which name each layer's purposes")
    parser.add_argument("--rules", required=True, help="rule values of the kit's DRC deck")
    parser.add_argument("--settings", required=True, help="the flow's settings with the outline and keep-out")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tile", type=float, default=16.0, help="tile edge in um; windows step by one tile")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    started = time.time()

    layers = read_layers(arguments.layers)
    rules = read_rules(arguments.rules)
    die, core, keepout = read_outline(arguments.settings)
    windows = sorted({rules[rule[4]] for rule in WINDOW_RULES.values()})
    for window in windows:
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

    # layers, where a drawing layer must hold shapes and the other purposes may be empty
    processor = db.TilingProcessor()
    empty = []
    fill_shapes = {}
    expressions = []
    for number, name in enumerate(LAYERS):
        drawing = layers[name]["drawing"]
        index = layout.find_layer(*drawing)
        if index is None or db.Region(top.begin_shapes_rec(index)).is_empty():
            sys.exit(f"{arguments.gds}: no drawn shapes on {name} ({drawing[0]}/{drawing[1]})")
        added, removed = COUNTED[name]
        for purpose in added + removed:
            index = layout.find_layer(*layers[name][purpose])
            if index is None:
                empty.append(db.Region())
                processor.input(f"{purpose}{number}", empty[-1])
            else:
                processor.input(f"{purpose}{number}", layout, top.cell_index(), index)
            if purpose == "filler":
                fill_shapes[name] = 0 if index is None else db.Region(top.begin_shapes_rec(index)).count()
        expression = " + ".join(f"{purpose}{number}" for purpose in added)
        if removed:
            expression = f"({expression}) - " + " - ".join(f"{purpose}{number}" for purpose in removed)
        expressions.append(f"var layer{number} = {expression}")

    # area per tile, over the die and over the core less the keep-out
    core_south = (core[0], core[1], core[2], min(core[3], keepout[1]))
    core_north = (core[0], keepout[1], min(core[2], keepout[0]), core[3])
    processor.dbu = dbu
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    processor.tile_origin(die[0], die[1])
    processor.frame = db.DBox(*die)
    processor.var("south", db.DBox(*core_south).to_itype(dbu))
    processor.var("north", db.DBox(*core_north).to_itype(dbu))
    terms = []
    for number in range(len(LAYERS)):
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
    processor.queue("var s = _tile.bbox & south; var n = _tile.bbox & north; " + "; ".join(expressions)
                    + "; _output(areas, [" + ", ".join(terms) + "])")
    processor.execute("density")

    columns = 1 + max(column for column, row in receiver.tiles)
    rows = 1 + max(row for column, row in receiver.tiles)
    if len(receiver.tiles) != columns * rows:
        sys.exit(f"tiling returned {len(receiver.tiles)} of {columns * rows} tiles")
    areas = numpy.zeros((2 * len(LAYERS), columns, rows))
    for (column, row), values in receiver.tiles.items():
        areas[:, column, row] = values
    areas *= dbu * dbu

    die_area = box_area(die)
    core_area = box_area(core_south) + box_area(core_north)
    results = []
    for number, name in enumerate(LAYERS):
        tiles = areas[2 * number]
        result = {"name": name, "die": tiles.sum() / die_area, "core": areas[2 * number + 1].sum() / core_area}

        # windows of the rule's size, stepped by one tile and lying wholly on the die
        window = rules[WINDOW_RULES[name][4]] if name in WINDOW_RULES else windows[0]
        span = int(round(window / arguments.tile))
        fit_x = int((die[2] - die[0] - window) // arguments.tile) + 1
        fit_y = int((die[3] - die[1] - window) // arguments.tile) + 1
        if fit_x < 1 or fit_y < 1:
            sys.exit(f"no {window:g} um window fits the die")
        sums = numpy.zeros((columns + 1, rows + 1))
        sums[1:, 1:] = tiles.cumsum(axis=0).cumsum(axis=1)
        densities = (sums[span:span + fit_x, span:span + fit_y] - sums[:fit_x, span:span + fit_y]
                     - sums[span:span + fit_x, :fit_y] + sums[:fit_x, :fit_y]) / (window * window)
        for key, index in (("lowest", numpy.argmin(densities)), ("highest", numpy.argmax(densities))):
            column, row = numpy.unravel_index(index, densities.shape)
            result[key] = (densities[column, row], die[0] + column * arguments.tile, die[1] + row * arguments.tile)
        results.append(result)

    # table
    size = f" {windows[0]:g} µm" if len(windows) == 1 else ""
    header = ["layer", "GDS layers", "die (%)", "core less keep-out (%)", f"lowest{size} window (%)",
              f"highest{size} window (%)", "fill shapes", "global rule (%)", "window rule (%)", "outside rule"]
    table = []
    for result in results:
        name = result["name"]
        low_name, high_name, low_key, high_key = GLOBAL_RULES[name]
        low, high = rules[low_key], rules[high_key] if high_key else None
        broken = []
        if result["die"] < low:
            broken.append(low_name)
        if high is not None and result["die"] > high:
            broken.append(high_name)
        window_rule = "none"
        if name in WINDOW_RULES:
            window_low_name, window_high_name, window_low_key, window_high_key, window_key = WINDOW_RULES[name]
            window_rule = rule_text(rules[window_low_key], rules[window_high_key], window_low_name, window_high_name)
            if result["lowest"][0] < rules[window_low_key]:
                broken.append(window_low_name)
            if result["highest"][0] > rules[window_high_key]:
                broken.append(window_high_name)
        added, removed = COUNTED[name]
        sources = " + ".join("{0}/{1}".format(*layers[name][purpose]) for purpose in added)
        sources += "".join(" - {0}/{1}".format(*layers[name][purpose]) for purpose in removed)

        def located(key):
            value, west, south = result[key]
            return f"{percent(value)} at ({west:g}, {south:g})"

        table.append([name, sources, percent(result["die"]), percent(result["core"]), located("lowest"),
                      located("highest"), str(fill_shapes[name]), rule_text(low, high, low_name, high_name),
                      window_rule, ", ".join(broken) or "none"])

    window_text = " and ".join(f"{window:g} x {window:g} µm" for window in windows)
    title = f"Density of {os.path.basename(arguments.gds)}"
    lines = [title, "=" * len(title), "",
             f"Shapes counted as the kit's density deck counts them, merged: Activ drawing, filler and mask, GatPoly "
             f"drawing and filler, each metal drawing and filler less its slits. Die {die[2] - die[0]:g} x "
             f"{die[3] - die[1]:g} µm, core less the keep-out {core_area:,.0f} µm². Windows of {window_text} lie "
             f"wholly on the die and step by {arguments.tile:g} µm; each is named by its southwest corner.", ""]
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
    print(f"density: {len(LAYERS)} layers of {arguments.gds} in {time.time() - started:.1f} s, "
          f"{columns} x {rows} tiles of {arguments.tile:g} µm, {arguments.threads} threads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
