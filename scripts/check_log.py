#!/usr/bin/env python3
"""Fail on warnings that the timer gave while it read the constraints, such as names that match nothing."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    arguments = parser.parse_args()

    inside = False
    warnings = []
    with open(arguments.log) as handle:
        for line in handle:
            if "check: constraints begin" in line:
                inside = True
            elif "check: constraints end" in line:
                inside = False
            elif inside and re.match(r"\s*\[?(WARNING|ERROR)", line):
                warnings.append(line.rstrip())
    for warning in warnings:
        print(f"{arguments.log}: {warning}")
    if warnings:
        print(f"{arguments.log}: {len(warnings)} warnings while the constraints were read")
        return 1
    print(f"{arguments.log}: constraints read without warnings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
