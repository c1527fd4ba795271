#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some top-level ports turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    header_end = text.index(";", text.index("module "))
    header = text[:header_end]
    body = text[header_end:]
    for port in arguments.port:
        name = re.escape(port)
        header, count = re.subn(rf"(\(\s*|,\s*)\\?{name}\s*(?=[,)])", lambda match: match.group(1), header)
        if count != 1:
            sys.exit(f"port {port} not found in the module header")
        header = re.sub(r",\s*\)", ")", header)
        header = re.sub(r"\(\s*,", "(", header)
        header = re.sub(r",(\s*),", r",\1", header)
        body, count = re.subn(rf"\b(input|output)(\s+(?:\[[^\]]*\]\s*)?\\?{name}\s*;)", r"wire\2", body, count=1)
        if count != 1:
            sys.exit(f"declaration of {port} not found")

    with open(arguments.output, "w") as handle:
        handle.write(header + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
