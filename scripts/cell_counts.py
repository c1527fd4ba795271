#!/usr/bin/env python3
"""Summarize a cell count table: all cells, and cells without buffers, inverters used as buffers and ties."""

import argparse
import re
import sys

NOT_LOGIC = re.compile(r"^sg13g2_(buf_\d+|tiehi|tielo|dlygate\w*)$")
REGISTER = re.compile(r"^sg13g2_s?df\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("counts")
    arguments = parser.parse_args()

    total = 0
    without = 0
    registers = 0
    area = 0.0
    macros = 0
    with open(arguments.counts) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                continue
            count, cell_area, cell = int(fields[0]), float(fields[1]), fields[2]
            if cell == "cells":
                continue
            if not cell.startswith("sg13g2_"):
                macros += count
                continue
            total += count
            area += cell_area
            if not NOT_LOGIC.match(cell):
                without += count
            if REGISTER.match(cell):
                registers += count
    print(f"cells {total}")
    print(f"cells_without_buffers_and_ties {without}")
    print(f"registers {registers}")
    print(f"macros {macros}")
    print(f"cell_area_um2 {area:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
