#!/usr/bin/env python3
"""Judge figures that timing scripts wrote as rows of name, value, limit and kind (max, min or info)."""

import argparse
import sys


def read_rows(paths, failures):
    rows = []
    for path in paths:
        try:
            with open(path) as handle:
                lines = [line.rstrip("\n") for line in handle if line.strip()]
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")
            continue
        if not lines:
            failures.append(f"{path}: no figures")
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 4 or fields[3] not in ("max", "min", "info"):
                failures.append(f"{path}: unreadable row '{line}'")
                continue
            rows.append(fields)
    return rows


def matrix(rows, results):
    """A simple reStructuredText table with a line for each row name and a column for each column name."""
    lines = {}
    columns = []
    for (name, value, limit, kind), result in zip(rows, results):
        line, _, column = name.partition(" | ")
        if column not in columns:
            columns.append(column)
        lines.setdefault(line, {})[column] = value + (" missed" if result == "MISSED" else "")
    # columns with figures for information only go last
    judged = {name.partition(" | ")[2] for name, value, limit, kind in rows if kind != "info"}
    columns.sort(key=lambda column: column not in judged)
    header = ["group"] + columns
    body = [[line] + [cells.get(column, "") for column in columns] for line, cells in lines.items()]
    widths = [max(len(entry[index]) for entry in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def format_line(entry):
        return "  ".join(entry[0].ljust(widths[0]) if index == 0 else entry[index].rjust(widths[index])
                         for index in range(len(entry)))
    return [rule, format_line(header), rule] + [format_line(entry) for entry in body] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--table", help="also write the table to this file")
    parser.add_argument("--matrix", action="store_true", help="names are 'ROW | COLUMN'; the table has a cell for each")
    parser.add_argument("--report", action="store_true", help="figures for information only; fails only on unread input")
    parser.add_argument("rows", nargs="+")
    arguments = parser.parse_args()

    failures = []
    rows = read_rows(arguments.rows, failures)

    lines = []
    results = []
    misses = []
    judged = 0
    width = max([len(row[0]) for row in rows] + [6])
    lines.append(f"{'figure':<{width}}  {'value':>9}  {'limit':>7}  result")
    for name, value, limit, kind in rows:
        result = ""
        if kind != "info" and limit != "-":
            judged += 1
            try:
                number = float(value)
                bound = float(limit)
            except ValueError:
                failures.append(f"{name}: value '{value}' or limit '{limit}' is no number")
                result = "unread"
            else:
                met = number <= bound if kind == "max" else number >= bound
                result = "met" if met else "MISSED"
                if not met:
                    misses.append((abs(number - bound), name, value, limit))
        lines.append(f"{name:<{width}}  {value:>9}  {limit:>7}  {result}")
        results.append(result)
    if arguments.matrix and rows:
        lines = matrix(rows, results)

    for line in lines:
        print(line)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"error: {failure}")

    if failures or not (judged or arguments.report):
        print(f"{arguments.name}: FAIL, {len(failures)} inputs unread, {judged} figures judged")
        return 1
    if misses:
        excess, name, value, limit = max(misses)
        print(f"{arguments.name}: FAIL, {len(misses)} of {judged} figures miss their limits, worst {name} {value} against {limit}")
        return 1
    if arguments.report:
        print(f"{arguments.name}: PASS, {len(rows)} figures reported")
        return 0
    print(f"{arguments.name}: PASS, {judged} figures within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
