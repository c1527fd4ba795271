#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

import klayout.db as db

from metal_density import read_outline

# layers that bound the filler (GDS layer and datatype)
ACTIV = (1, 0)
ACTIV_MASK = (1, 20)
ACTIV_FILLER = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY = (5, 0)
GATPOLY_FILLER = (5, 22)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
PIN_DATATYPE = 2

RULE_KEYS = ("AFil_a", "AFil_a1", "AFil_b", "AFil_c", "AFil_c1", "AFil_d", "AFil_e", "AFil_i", "AFil_j",
             "AFil_size_x", "AFil_space", "AFil_g")

# the Magic deck's Activ filler rules (µm); the stricter of each and the rule file's value holds. They differ in
# AFil.b alone, 0.42 there and 1.0 in the rule file
MAGIC_RULES = {"AFil_a": 5.0, "AFil_a1": 1.0, "AFil_b": 0.42, "AFil_c": 1.1, "AFil_c1": 0.42, "AFil_d": 1.0,
               "AFil_e": 1.0, "AFil_i": 1.5}
UPPER_BOUNDS = ("AFil_a",)

MACRO_PATTERN = re.compile(r"RM_IHPSG13_.*")
MACRO_CLEARANCE = 1.1
PIN_CLEARANCE = 5.0


def read_rules(path):
    with open(path) as handle:
        rules = json.load(handle)["drc_rules"]
    missing = [key for key in RULE_KEYS if key not in rules]
    if missing:
        sys.exit(f"{path}: no value for {', '.join(missing)}")
    values = {key: float(rules[key]) for key in RULE_KEYS}
    for key, value in MAGIC_RULES.items():
        values[key] = min(values[key], value) if key in UPPER_BOUNDS else max(values[key], value)
    return values


def filler_steps(rules, square, space):
    # the squares first, then smaller rectangles in what they leave; each step keeps AFil.b to the ones before
    widest, narrowest, least_space = rules["AFil_a"], rules["AFil_a1"], rules["AFil_b"]
    middle = round((square + narrowest) / 2, 2)
    return [(square, square, space), (middle, middle, least_space), (narrowest, widest, least_space),
            (widest, narrowest, least_space), (narrowest, narrowest, least_space)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings with the outline and keep-out")
    parser.add_argument("--rules", required=True, help="rule values of the kit's DRC deck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--square", type=float, help="edge of the filler squares, µm (default AFil_size_x)")
    parser.add_argument("--space", type=float, help="space between the squares, µm (default AFil_space)")
    parser.add_argument("--tile", type=float, default=100.0, help="edge of the tiles that free space is found in, µm")
    arguments = parser.parse_args()
    started = time.time()

    rules = read_rules(arguments.rules)
    die, core, keepout = read_outline(arguments.settings)
    square = rules["AFil_size_x"] if arguments.square is None else arguments.square
    space = rules["AFil_space"] if arguments.space is None else arguments.space
    if not rules["AFil_a1"] <= square <= rules["AFil_a"] or space < rules["AFil_b"]:
        sys.exit(f"squares of {square:g} µm at {space:g} µm break AFil.a, AFil.a1 or AFil.b")
    if os.path.abspath(arguments.output) == os.path.abspath(arguments.gds):
        sys.exit("the output must not overwrite the input")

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
    for layer in (ACTIV, GATPOLY, CONT, NWELL):
        if layout.find_layer(*layer) is None:
            sys.exit(f"{arguments.gds}: no shapes on {layer[0]}/{layer[1]}")

    def units(value):
        return int(round(value / dbu))

    # area open to filler: the core less the keep-out, the SRAMs and the pins, each with its clearance
    die_box = db.DBox(*die).to_itype(dbu)
    open_area = db.Region(db.DBox(*core).to_itype(dbu))
    open_area -= db.Region(db.DBox(*keepout).to_itype(dbu)).sized(units(MACRO_CLEARANCE))
    macros = db.Region()
    for instance in top.each_inst():
        if MACRO_PATTERN.fullmatch(instance.cell.name):
            macros.insert(instance.bbox())
    if macros.is_empty():
        sys.exit(f"{arguments.gds}: no SRAM instance (RM_IHPSG13_*) in {top.name}")
    open_area -= macros.sized(units(MACRO_CLEARANCE))
    die_edge = db.Region(die_box) - db.Region(die_box.enlarged(-1, -1))
    pins = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == PIN_DATATYPE:
            pins += db.Region(top.shapes(index))
    pins = pins.interacting(die_edge)
    if pins.is_empty():
        sys.exit(f"{arguments.gds}: no pin shape at the die edge")
    open_area -= pins.sized(units(PIN_CLEARANCE))
    open_area.merge()

    # free space per tile
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    processor.tile_origin(die[0], die[1])
    processor.frame = db.DBox(*die)
    processor.tile_border(2 * rules["AFil_i"], 2 * rules["AFil_i"])
    empty = []
    for name, layer in (("activ", ACTIV), ("mask", ACTIV_MASK), ("filler", ACTIV_FILLER), ("nofill", ACTIV_NOFILL),
                        ("poly", GATPOLY), ("polyfiller", GATPOLY_FILLER), ("cont", CONT), ("nsdblock", NSD_BLOCK),
                        ("trans", TRANS), ("salblock", SALBLOCK), ("nwell", NWELL), ("nbulay", NBULAY),
                        ("pwellblock", PWELL_BLOCK)):
        index = layout.find_layer(*layer)
        if index is None:
            empty.append(db.Region())
            processor.input(name, empty[-1])
        else:
            processor.input(name, layout, top.cell_index(), index)
    processor.input("open", open_area)
    free = db.Region()
    processor.output("free", free)

    class Sum(db.TileOutputReceiver):
        def __init__(self):
            self.total = 0.0

        def put(self, column, row, tile, value, unit, clip):
            self.total += value

    activ_area = Sum()
    processor.output("activ_area", activ_area)
    for key in ("AFil_b", "AFil_c", "AFil_c1", "AFil_d", "AFil_e", "AFil_i", "AFil_j"):
        processor.var(key, units(rules[key]))
    # NWell holds filler only with AFil.d all round; PWell:block only with AFil.i and nSD:block and SalBlock over
    # it by AFil.j. nBuLay holds none, as in the Magic deck
    processor.queue("""
        _output(activ_area, (activ + mask + filler).area(_tile.bbox));
        var space = open & _tile;
        space = space.is_empty ? space : (space - (activ + mask).sized(AFil_c1) - filler.sized(AFil_b) - nofill);
        space = space.is_empty ? space : (space - (poly + polyfiller + cont).sized(AFil_c));
        space = space.is_empty ? space : (space - trans.sized(AFil_e) - nbulay.sized(AFil_d));
        space = space.is_empty ? space : ((space - nwell.sized(AFil_d)) + (space & nwell.sized(-AFil_d)));
        var inside = pwellblock.sized(-AFil_i) & nsdblock.sized(-AFil_j) & salblock.sized(-AFil_j);
        space = space.is_empty ? space : ((space - pwellblock.sized(AFil_i)) + (space & inside));
        _output(free, space)
    """)
    processor.execute("Activ filler space")
    free.merge()
    found = time.time()

    # filler steps; the boxes are placed in a scratch layout and copied flat into the top cell
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    scratch_layer = scratch.layer(*ACTIV_FILLER)
    remaining = free
    boxes = []
    counts = []
    for width, height, step_space in filler_steps(rules, square, space):
        box = db.DBox(0, 0, width, height).to_itype(dbu)
        stamp = scratch.create_cell(f"stamp_{len(counts)}")
        stamp.shapes(scratch_layer).insert(box)
        parts = db.Region()
        untouched = db.Region()
        holder.fill_region(remaining, stamp.cell_index(), box, db.Vector(units(width + step_space), 0),
                           db.Vector(0, units(height + step_space)), None, parts,
                           db.Vector(units(rules["AFil_b"]), units(rules["AFil_b"])), untouched)
        placed = db.Region(holder.begin_shapes_rec(scratch_layer))
        boxes.extend(polygon.bbox() for polygon in placed.each())
        counts.append((width, height, placed.count()))
        remaining = parts + untouched
        remaining.merge()
        holder.clear_insts()
    filler_layer = layout.layer(*ACTIV_FILLER)
    shapes = top.shapes(filler_layer)
    added = 0.0
    for box in boxes:
        shapes.insert(box)
        added += box.area()

    # write
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(arguments.output, options)

    die_area = die_box.area()
    before = activ_area.total / die_area
    after = (activ_area.total + added) / die_area
    for width, height, placed in counts:
        print(f"frontend-fill: {placed} boxes of {width:g} x {height:g} µm")
    print(f"frontend-fill: {len(boxes)} Activ filler shapes ({added * dbu * dbu:,.0f} µm²) in {top.name}, "
          f"free space {free.area() * dbu * dbu:,.0f} µm²")
    print(f"frontend-fill: Activ over the die {100 * before:.2f}% before, {100 * after:.2f}% after "
          f"(AFil.g {100 * rules['AFil_g']:g}% or more)")
    print(f"frontend-fill: wrote {arguments.output} in {time.time() - started:.1f} s "
          f"(free space {found - started:.1f} s, {arguments.threads} threads)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
