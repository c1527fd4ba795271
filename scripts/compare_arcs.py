#!/usr/bin/env python3
"""Compare the port arcs of the block's Liberty views with flat timing of the same ports.

Each view is read at zero input and clock slew and at the output load of the constraints, as the flat
session times the ports. An arc may be optimistic (a smaller setup or hold, an earlier late or a later early
clock to output) by one tolerance and pessimistic by another, since only the first can hide a miss at the top.
"""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)

CHECK_KINDS = {
    "setup_rising": "setup",
    "recovery_rising": "setup",
    "hold_rising": "hold",
    "removal_rising": "hold",
}
# clock pin checks of the view, which no port path stands for
CLOCK_PIN_KINDS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.children = []

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    position = 0

    def parse_group(kind, arguments):
        nonlocal position
        group = Group(kind, arguments)
        while position < len(stream):
            token = stream[position]
            if token == "}":
                position += 1
                return group
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            if stream[position] == ":":
                value = []
                position += 1
                while stream[position] not in (";", "}"):
                    value.append(stream[position])
                    position += 1
                group.attributes[name] = unquote(" ".join(value))
                continue
            if stream[position] != "(":
                raise ValueError(f"unexpected '{stream[position]}' after '{name}'")
            position += 1
            values = []
            while stream[position] != ")":
                if stream[position] != ",":
                    values.append(unquote(stream[position]))
                position += 1
            position += 1
            if position < len(stream) and stream[position] == "{":
                position += 1
                group.children.append(parse_group(name, values))
            else:
                group.complex.setdefault(name, []).append(values)
        raise ValueError(f"group {kind} is not closed")

    while stream[position] != "library":
        position += 1
    position += 2
    name = unquote(stream[position])
    position += 3
    return parse_group("library", [name])


def numbers(values):
    return [float(number) for value in values for number in value.replace("\\", "").split(",") if number.strip()]


def interpolate(axis, position):
    """Index of the lower point and the weight of the upper one; beyond the axis the ends extrapolate."""
    if len(axis) == 1:
        return 0, 0.0
    lower = min(max(bisect.bisect_right(axis, position) - 1, 0), len(axis) - 2)
    return lower, (position - axis[lower]) / (axis[lower + 1] - axis[lower])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0], {}) if group.arguments else {}
        self.variables = [template.get(f"variable_{index}") for index in (1, 2)]
        self.variables = [variable for variable in self.variables if variable]
        self.axes = []
        for index in range(1, len(self.variables) + 1):
            own = group.complex.get(f"index_{index}")
            self.axes.append(numbers(own[0]) if own else template[f"index_{index}"])
        self.values = [numbers([row]) for row in group.complex["values"][0]]
        if len(self.variables) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        positions = [point[variable] for variable in self.variables]
        first, first_weight = interpolate(self.axes[0], positions[0])
        if len(self.variables) == 1:
            column = [row[0] for row in self.values]
            return column[first] + first_weight * (column[first + 1] - column[first]) if len(column) > 1 else column[0]
        second, second_weight = interpolate(self.axes[1], positions[1])
        def value(row, column):
            return self.values[row][column]
        low = value(first, second) + second_weight * (value(first, second + 1) - value(first, second))
        high = value(first + 1, second) + second_weight * (value(first + 1, second + 1) - value(first + 1, second))
        return low + first_weight * (high - low)


def read_view(path):
    with open(path) as handle:
        library = parse(handle.read())
    templates = {}
    for template in library.all("lu_table_template"):
        entry = {key: value for key, value in template.attributes.items() if key.startswith("variable_")}
        for key, value in template.complex.items():
            if key.startswith("index_"):
                entry[key] = numbers(value[0])
        templates[template.arguments[0]] = entry
    cells = library.all("cell")
    pins = []
    for cell in cells:
        pins += cell.all("pin")
        for bus in cell.all("bus"):
            pins += bus.all("pin")
    return library.arguments[0], [cell.arguments[0] for cell in cells], templates, pins


def read_flat(path):
    arcs = {}
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unreadable line '{line.rstrip()}'")
            kind, port, clock, value = fields
            if kind == "load":
                loads[port] = float(value)
            else:
                arcs[(kind, port, clock)] = float(value)
    if not arcs:
        raise ValueError(f"{path}: no arcs")
    return arcs, loads


def view_arcs(pins, templates, loads, failures, label):
    """Arc figures keyed like the flat ones: setup and hold as the larger of rise and fall, clock to output
    as the largest and the smallest of every table, since the top takes the early and late groups alike."""
    arcs = {}
    for pin in pins:
        port = pin.arguments[0]
        for timing in pin.all("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in CLOCK_PIN_KINDS and clock in (port, ""):
                continue
            # the top's net load holds the view's own pin capacitance (the block's wire) beside the outside load
            load = loads.get(port, 0.0) + float(pin.attributes.get("capacitance", 0.0))
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0, "total_output_net_capacitance": load}
            try:
                if kind in CHECK_KINDS:
                    tables = [child for child in timing.children if child.kind in ("rise_constraint", "fall_constraint")]
                    value = max(Table(table, templates).at(point) for table in tables)
                    key = (CHECK_KINDS[kind], port, clock)
                    arcs[key] = max(arcs.get(key, value), value)
                elif kind == "rising_edge":
                    if port not in loads:
                        failures.append(f"{label}: output {port} has no load in the flat timing")
                    tables = [child for child in timing.children if child.kind in ("cell_rise", "cell_fall")]
                    values = [Table(table, templates).at(point) for table in tables]
                    late = ("clock_to_output_max", port, clock)
                    early = ("clock_to_output_min", port, clock)
                    arcs[late] = max(arcs.get(late, max(values)), max(values))
                    arcs[early] = min(arcs.get(early, min(values)), min(values))
                else:
                    failures.append(f"{label}: {port} has an arc of type {kind} against {clock}, which is not compared")
            except (KeyError, IndexError, ValueError) as error:
                failures.append(f"{label}: {port} against {clock}, {kind}: unreadable table ({error})")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="folder of DESIGN_MODE_CORNER.lib")
    parser.add_argument("--flat", required=True, help="folder of MODE_CORNER.tsv from the flat sessions")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="from the slowest to the fastest")
    parser.add_argument("--optimistic-ps", type=float, required=True)
    parser.add_argument("--pessimistic-ps", type=float, required=True)
    parser.add_argument("--table", help="also write the summary table to this file")
    arguments = parser.parse_args()

    failures = []
    deviations = []
    summary = []
    clock_to_output = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            label = f"{mode} {corner}"
            view_path = f"{arguments.views}/{arguments.design}_{mode}_{corner}.lib"
            try:
                flat, loads = read_flat(f"{arguments.flat}/{mode}_{corner}.tsv")
                library, cells, templates, pins = read_view(view_path)
            except (OSError, ValueError, IndexError) as error:
                failures.append(f"{label}: {error}")
                continue
            if library != f"{arguments.design}_{mode}_{corner}":
                failures.append(f"{label}: {view_path} is library {library}")
            if cells != [arguments.design]:
                failures.append(f"{label}: {view_path} holds the cells {', '.join(cells) or 'none'}")
            view = view_arcs(pins, templates, loads, failures, label)
            clock_to_output[(mode, corner)] = {key: value for key, value in view.items() if key[0] == "clock_to_output_max"}

            optimistic = (0.0, "")
            pessimistic = (0.0, "")
            for key in sorted(set(view) | set(flat)):
                kind, port, clock = key
                if key not in flat:
                    deviations.append(f"{label}: {kind} of {port} against {clock} is in the view only")
                    continue
                if key not in view:
                    deviations.append(f"{label}: {kind} of {port} against {clock} is in the flat timing only")
                    continue
                # positive where the view is optimistic
                ahead = (view[key] - flat[key]) * 1000 * (1 if kind == "clock_to_output_min" else -1)
                if ahead > optimistic[0]:
                    optimistic = (ahead, f"{kind} {port}/{clock}")
                if -ahead > pessimistic[0]:
                    pessimistic = (-ahead, f"{kind} {port}/{clock}")
                if ahead > arguments.optimistic_ps or -ahead > arguments.pessimistic_ps:
                    deviations.append(f"{label}: {kind} of {port} against {clock}: view {view[key]:.4f} ns, "
                                      f"flat {flat[key]:.4f} ns, {'optimistic' if ahead > 0 else 'pessimistic'} "
                                      f"by {abs(ahead):.1f} ps")
            clocks = sorted({clock for kind, port, clock in view})
            summary.append((label, len(view), " ".join(clocks), f"{optimistic[0]:.1f}", optimistic[1],
                            f"{pessimistic[0]:.1f}", pessimistic[1]))

    # a corner's view must be slower than the next one's on every clock to output
    for mode in arguments.modes:
        for slower, faster in zip(arguments.corners, arguments.corners[1:]):
            first = clock_to_output.get((mode, slower), {})
            second = clock_to_output.get((mode, faster), {})
            for key in sorted(set(first) & set(second)):
                if first[key] <= second[key]:
                    deviations.append(f"{mode}: clock to output of {key[1]} is {first[key]:.4f} ns at {slower} "
                                      f"and {second[key]:.4f} ns at {faster}")

    header = ("view", "arcs", "clocks", "optimistic ps", "at", "pessimistic ps", "at")
    rows = [header] + [tuple(str(field) for field in row) for row in summary]
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header[index].ljust(widths[index]) for index in range(len(header))), rule]
    lines += ["  ".join(row[index].ljust(widths[index]) for index in range(len(header))) for row in rows[1:]]
    lines.append(rule)
    for line in lines:
        print(line)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    for line in deviations:
        print(f"deviation: {line}")
    for line in failures:
        print(f"error: {line}")
    compared = sum(row[1] for row in summary)
    if failures or len(summary) != len(arguments.modes) * len(arguments.corners):
        print(f"compare-arcs: FAIL, {len(failures)} errors, {len(summary)} views read")
        return 1
    if deviations:
        print(f"compare-arcs: FAIL, {len(deviations)} deviations in {compared} arcs")
        return 1
    print(f"compare-arcs: PASS, {compared} arcs of {len(summary)} views within {arguments.optimistic_ps:g} ps "
          f"optimistic and {arguments.pessimistic_ps:g} ps pessimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
