#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its standard cells and macros."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--allow-empty", default=r"RM_IHPSG13_\dP_BITKIT_.*",
                        help="cells that may have no layout, such as the SRAMs' placeholders")
    parser.add_argument("gds", nargs="+", help="layouts of the cells")
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.map_file = arguments.map
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    # instances of LEF macros become empty cells, which the cells' own layouts then fill
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.def_file}: no cell {arguments.top}")

    for path in arguments.gds:
        layout.read(path)

    allowed = re.compile(arguments.allow_empty)
    used = set()
    for index in top.called_cells():
        used.add(layout.cell(index).name)
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0 and not allowed.fullmatch(name))
    if empty:
        sys.exit(f"cells without a layout: {' '.join(empty[:20])}")

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.cell(index).prune_cell()
    layout.write(arguments.output)
    print(f"wrote {arguments.output}: {len(used)} cells under {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
