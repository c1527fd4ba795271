#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import fnmatch
import re
import sys
import tkinter

ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, condition, message):
        if not condition:
            print(f"FAIL {message}")
            self.count += 1
        return condition


def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")

    def value(name):
        return interpreter.eval(f"set ::{name}")

    def number(name):
        return float(value(name))

    def words(name):
        return list(interpreter.splitlist(value(name)))

    return value, number, words


def read_lef_sizes(paths):
    sizes = {}
    kinds = {}
    widths = {}
    pitches = {}
    macro_layers = collections.defaultdict(set)
    for path in paths:
        name = None
        layer = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                elif name and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "CLASS" and name not in kinds:
                    kinds[name] = " ".join(field for field in fields[1:] if field != ";")
                elif name and fields[0] == "LAYER" and len(fields) > 1:
                    macro_layers[name].add(fields[1])
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
                elif not name and fields[0] == "LAYER" and len(fields) == 2:
                    layer = fields[1]
                elif layer and fields[0] == "WIDTH" and layer not in widths:
                    widths[layer] = float(fields[1])
                elif layer and fields[0] == "PITCH" and layer not in pitches:
                    pitches[layer] = float(fields[1])
                elif layer and fields[0] == "END" and len(fields) > 1 and fields[1] == layer:
                    layer = None
    return sizes, kinds, widths, pitches, macro_layers


def statements(text):
    """Split a DEF section into statements that begin with '-' and end with ';'."""
    for statement in re.split(r";\s*\n", text):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement


def section(text, name):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.scale for value in die.groups())

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count_x * step_x) / self.scale, y / self.scale))

        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, int(x) / self.scale, int(y) / self.scale, orient, status)
            else:
                name, master = statement.split()[1:3]
                self.components[unescape(name)] = (master, None, None, None, "UNPLACED")

        self.pins = {}
        self.pin_boxes = []
        for statement in statements(section(text, "PINS")):
            name = statement.split()[1]
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            special = "+ SPECIAL" in statement
            location = (int(placed.group(2)) / self.scale, int(placed.group(3)) / self.scale) if placed else None
            self.pins[unescape(name)] = ([layer[0] for layer in layers], location, special)
            orientation = re.search(r"\+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (\S+)", statement)
            if location and not special:
                for layer, x1, y1, x2, y2 in layers:
                    corners = [int(value) / self.scale for value in (x1, y1, x2, y2)]
                    if orientation.group(1) != "N":
                        sys.exit(f"pin {name} is placed {orientation.group(1)}; only N is read")
                    self.pin_boxes.append((unescape(name), layer, (location[0] + corners[0], location[1] + corners[1],
                                                                    location[0] + corners[2], location[1] + corners[3])))

        self.fills = []
        for statement in statements(section(text, "FILLS")):
            layer = statement.split()[2]
            for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                self.fills.append((layer, tuple(int(value) / self.scale for value in corners)))

        self.blockages = []
        for statement in statements(section(text, "BLOCKAGES")):
            match = re.match(r"- (LAYER (\S+)|PLACEMENT)\b.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                layer = match.group(2) or "placement"
                box = tuple(int(value) / self.scale for value in match.groups()[2:])
                self.blockages.append((layer, box))

        self.supply_shapes = []
        for statement in statements(section(text, "SPECIALNETS")):
            for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement):
                layer, width, shape, x1, y1, x2, y2 = match.groups()
                x1, y1 = int(x1) / self.scale, int(y1) / self.scale
                x2 = x1 if x2 == "*" else int(x2) / self.scale
                y2 = y1 if y2 == "*" else int(y2) / self.scale
                half = int(width) / self.scale / 2
                box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                self.supply_shapes.append((layer, box, shape))

        self.nets = {}
        self.signal_layers = collections.Counter()
        self.wiring = {}
        for statement in statements(section(text, "NETS")):
            name = unescape(statement.split()[1])
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
            self.nets[name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                self.signal_layers[layer] += 1
            if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", statement):
                self.wiring[name] = self.wire_shapes(statement)

    def wire_shapes(self, statement):
        """Centre lines of a net's wires, and its via and patch locations, as (layer, box) in microns."""
        shapes = []
        for wiring in re.findall(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ [A-Z]|$)", statement):
            for segment in re.split(r" NEW ", wiring):
                tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                point = None
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        end = tokens.index(")", index)
                        values = tokens[index + 1:end]
                        x = point[0] if values[0] == "*" and point else int(values[0]) / self.scale
                        y = point[1] if values[1] == "*" and point else int(values[1]) / self.scale
                        if point is not None:
                            shapes.append((layer, (min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y))))
                        point = (x, y)
                        index = end + 1
                    elif token == "RECT":
                        values = [int(value) / self.scale for value in tokens[index + 2:index + 6]]
                        shapes.append((layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])))
                        index += 7
                    elif token == "VIRTUAL":
                        end = tokens.index(")", index)
                        values = tokens[index + 2:end]
                        point = (point[0] if values[0] == "*" else int(values[0]) / self.scale,
                                 point[1] if values[1] == "*" else int(values[1]) / self.scale)
                        index = end + 1
                    elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                        index += 1 if token == "TAPER" else 2
                    else:
                        if point is not None:
                            shapes.append((layer, (point[0], point[1], point[0], point[1])))
                        index += 1
        return shapes


def overlaps(a, b, margin=1e-4):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def trace_chains(design, scan_masters, failures):
    """Follow each chain from scan_in[k] through scan data pins, lock-up latches and buffers."""
    net_of_pin = {}
    loads = collections.defaultdict(list)
    port_of_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_of_net[net] = pin
            else:
                net_of_pin[(inst, pin)] = net
                loads[net].append((inst, pin))

    chains = {}
    ends = {}
    for k in range(int(len(scan_masters) and 8)):
        port = f"scan_in[{k}]"
        net = next((net for net, name in port_of_net.items() if name == port), None)
        if not failures.check(net is not None, f"port {port} drives no net"):
            continue
        flops = []
        seen = set()
        while net is not None:
            if port_of_net.get(net, "").startswith("scan_out"):
                ends[k] = port_of_net[net]
                break
            # the next element may sit behind buffers that repair put on the functional net
            step = None
            frontier = [net]
            visited = set()
            while frontier and step is None:
                current = frontier.pop(0)
                visited.add(current)
                if current != net and port_of_net.get(current, "").startswith("scan_out"):
                    step = ("PORT", current)
                    break
                for inst, pin in loads[current]:
                    master = design.components.get(inst, ("",))[0]
                    if inst in seen:
                        continue
                    if pin == "SCD" and master in scan_masters:
                        step = (inst, "Q", True)
                    elif pin == "D" and master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate"):
                        step = (inst, "Q", False)
                    elif pin == "A" and re.match(r"sg13g2_(buf_|dlygate|inv_)", master):
                        following = net_of_pin.get((inst, "Y" if "_inv_" in master else "X"))
                        if following and following not in visited:
                            frontier.append(following)
                    if step:
                        break
            if step is None:
                break
            if step[0] == "PORT":
                ends[k] = port_of_net[step[1]]
                break
            inst, output, is_flop = step
            seen.add(inst)
            if is_flop:
                flops.append(inst)
            net = net_of_pin.get((inst, output))
        chains[k] = flops
    return chains, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--fill-pin-clearance", type=float, help="least distance of metal fill from a signal pin, um")
    parser.add_argument("--fill-spacing", type=float, default=3.0, help="fill's spacing from the TopMetal2 supply bands, um")
    arguments = parser.parse_args()

    value, number, words = read_settings(arguments.settings)
    sizes, kinds, widths, pitches, macro_layers = read_lef_sizes(arguments.lef)
    design = Design(arguments.def_file)
    failures = Failures()

    die_width, die_height = number("die_width"), number("die_height")
    core = (number("core_margin_x"), number("core_margin_y"),
            number("core_margin_x") + number("core_width"), number("core_margin_y") + number("core_height"))
    keepout = (die_width - number("keepout_size"), die_height - number("keepout_size"), die_width, die_height)

    # outline
    failures.check(abs(design.die[2] - die_width) < 0.01 and abs(design.die[3] - die_height) < 0.01,
                   f"die {design.die[2]:.2f} x {design.die[3]:.2f} differs from the settings")
    die_area = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
    try:
        area_limit = number("die_area_limit")
    except tkinter.TclError:
        area_limit = None
    print(f"die {design.die[2] - design.die[0]:.2f} by {design.die[3] - design.die[1]:.2f} um, {die_area:.0f} um2")
    if failures.check(area_limit is not None, "the settings give no die_area_limit"):
        failures.check(die_area <= area_limit, f"die area {die_area:.0f} um2 exceeds the limit of {area_limit:.0f} um2")
    ratio = number("core_width") / number("core_height")
    failures.check(abs(ratio - 1.4) < 0.01, f"core aspect {ratio:.3f}, planned 1.4")
    for row in design.rows:
        if not failures.check(core[0] - 1e-6 <= row[0] and row[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= row[1] < core[3],
                              f"row at {row[0]:.2f} {row[1]:.2f} lies outside the core"):
            break

    # utilization
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for name, (master, x, y, orient, status) in design.components.items():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        # fill and decap cells (CORE SPACER) are no part of the utilization
        if kinds.get(master) == "BLOCK":
            macro_area += width * height
        elif kinds.get(master, "").startswith("CORE") and kinds[master] != "CORE SPACER":
            cell_area += width * height
    failures.check(not unknown, f"no LEF size for {sorted(unknown)[:5]}")
    keepout_in_core = max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / (core_area - keepout_in_core)
    low, high = number("starting_utilization") - 0.02, number("utilization_limit")
    print(f"utilization {100 * utilization:.1f}% of the core less the keep-out "
          f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    failures.check(low <= utilization <= high, f"utilization {100 * utilization:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%")

    # keep-out
    for name, (master, x, y, orient, status) in design.components.items():
        if x is None:
            failures.check(False, f"component {name} is not placed")
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((x, y, x + width, y + height), keepout):
            failures.check(False, f"component {name} lies in the keep-out")
    failures.check(not any(overlaps(row, (keepout[0], keepout[1] - 1e-3, keepout[2], keepout[3])) and row[1] >= keepout[1] - 1e-6
                           for row in design.rows), "a row lies in the keep-out")
    for layer in ["placement"] + words("keepout_layers"):
        failures.check(any(blocked == layer and covers(box, keepout) for blocked, box in design.blockages),
                       f"no {layer} blockage covers the keep-out")
    inside = [layer for layer, box, shape in design.supply_shapes if overlaps(box, keepout)]
    failures.check(not inside, f"{len(inside)} supply wires enter the keep-out, on {sorted(set(inside))}")
    keepout_layers = set(words("keepout_layers"))
    intruders = collections.Counter()
    for name, shapes in design.wiring.items():
        for layer, box in shapes:
            half = widths.get(layer, 0.0) / 2
            if layer in keepout_layers and overlaps((box[0] - half, box[1] - half, box[2] + half, box[3] + half), keepout):
                intruders[name] += 1
    failures.check(not intruders, f"{len(intruders)} signal nets have wires in the keep-out, such as {sorted(intruders)[:3]}")

    # ports
    horizontal_layer, vertical_layer = value("horizontal_pin_layer"), value("vertical_pin_layer")
    expected = [(pattern, "west", horizontal_layer) for pattern in words("west_pins")]
    expected += [(pattern, "east", horizontal_layer) for pattern in words("east_pins")]
    for group in ("south_west_pins", "south_clock_pins", "south_east_pins"):
        expected += [(pattern, "south", vertical_layer) for pattern in words(group)]
    for name, (layers, location, special) in design.pins.items():
        if special:
            failures.check(set(layers) == {"TopMetal2"}, f"supply port {name} on {sorted(set(layers))}, planned TopMetal2")
            continue
        rule = next(((side, layer) for pattern, side, layer in expected if matches(name, [pattern])), None)
        if not failures.check(rule is not None, f"port {name} has no planned side"):
            continue
        if not failures.check(location is not None, f"port {name} is not placed"):
            continue
        x, y = location
        side = "west" if x < 1.0 else "east" if x > die_width - 1.0 else "south" if y < 1.0 else "north"
        failures.check(side == rule[0], f"port {name} on the {side} edge, planned {rule[0]}")
        failures.check(layers == [rule[1]], f"port {name} on {layers}, planned {rule[1]}")
        if rule[0] == "east":
            failures.check(y < keepout[1], f"port {name} beside the keep-out")
        if matches(name, words("south_clock_pins")):
            failures.check(abs(x - die_width / 2) < 0.05 * die_width, f"clock port {name} at {x:.1f}, away from the middle")

    # pin order along each side
    # ports are placed pattern by pattern, each pattern's ports by bus index, west and east from south to north and
    # the three south lists one after another from west to east
    signal_pins = [name for name, (layers, location, special) in design.pins.items() if not special]
    planned = {}
    for rank, (group, side) in enumerate([("west_pins", "west"), ("east_pins", "east"), ("south_west_pins", "south"),
                                          ("south_clock_pins", "south"), ("south_east_pins", "south")]):
        for position, pattern in enumerate(words(group)):
            matched = [name for name in signal_pins if fnmatch.fnmatchcase(name, pattern)]
            failures.check(matched, f"no port matches {pattern}")
            for name in matched:
                index = re.search(r"\[(\d+)\]$", name)
                if failures.check(name not in planned, f"port {name} matches {pattern} and an earlier pattern"):
                    planned[name] = (side, (rank, position, int(index.group(1)) if index else 0))
    for side in ("west", "east", "south"):
        along = []
        for name, (layers, location, special) in design.pins.items():
            if name in planned and planned[name][0] == side and location is not None:
                x, y = location
                placed_side = "west" if x < 1.0 else "east" if x > die_width - 1.0 else "south" if y < 1.0 else "north"
                if placed_side == side:
                    along.append((x if side == "south" else y, name))
        along.sort()
        for first, second in zip(along, along[1:]):
            if first[0] == second[0]:
                failures.check(False, f"ports {first[1]} and {second[1]} share {first[0]:.2f} on the {side} edge")
        expected = sorted(along, key=lambda entry: planned[entry[1]][1])
        wrong = next((index for index, (entry, plan) in enumerate(zip(along, expected))
                      if planned[entry[1]][1] != planned[plan[1]][1]), None)
        if wrong is None:
            print(f"{side} edge: {len(along)} ports in the planned order")
        else:
            start = "west" if side == "south" else "south"
            failures.check(False, f"port {along[wrong][1]} is out of order on the {side} edge: number {wrong + 1} from "
                                  f"the {start}, at {along[wrong][0]:.2f}, where {expected[wrong][1]} is planned")

    # banks
    sram = value("sram_master")
    banks = {}
    for name, (master, x, y, orient, status) in design.components.items():
        if master == sram:
            match = re.search(r"bank\[(\d+)\]", name)
            if failures.check(match is not None, f"SRAM {name} names no bank"):
                banks[int(match.group(1))] = (x, y, orient, status, name)
    try:
        arrangement = value("bank_arrangement")
    except tkinter.TclError:
        arrangement = None
    planned_banks = 8 if arrangement is None else 4
    failures.check(len(banks) == planned_banks, f"{len(banks)} banks placed, planned {planned_banks}")
    sram_width, sram_height = sizes.get(sram, (0.0, 0.0))
    columns = []
    for column in ("west_column", "east_column"):
        entries = words(column)
        placed = []
        for bank, orientation in zip(entries[0::2], entries[1::2]):
            if int(bank) not in banks:
                continue
            x, y, orient, status, name = banks[int(bank)]
            placed.append((bank, x, y))
            failures.check(orient == ORIENTATIONS[orientation], f"bank {bank} is {orient}, planned {ORIENTATIONS[orientation]}")
            failures.check(status == "FIXED", f"bank {bank} is {status}, planned FIXED")
            failures.check(core[0] <= x and x + sram_width <= core[2] and core[1] <= y and y + sram_height <= core[3],
                           f"bank {bank} lies outside the core")
            failures.check(abs(x * 200 - round(x * 200)) < 1e-6 and abs(y * 200 - round(y * 200)) < 1e-6,
                           f"bank {bank} is off the manufacturing grid")
        failures.check(len({x for bank, x, y in placed}) == 1, f"{column} is not one column")
        failures.check([y for bank, x, y in placed] == sorted(y for bank, x, y in placed),
                       f"{column} is not in the planned order from south to north")
        columns.append(placed)
    if arrangement is not None and all(len(column) == 2 for column in columns):
        # the derivative: two rows of two, one channel between them
        gap = columns[1][0][1] - (columns[0][0][1] + sram_width)
        planned_gap = number("column_gap")
        failures.check(abs(gap - planned_gap) <= number("track_pitch_x"), f"column gap {gap:.2f} um, planned {planned_gap:.2f}")
        failures.check(columns[0][0][2] == columns[1][0][2] and columns[0][1][2] == columns[1][1][2], "the banks stand in no two rows")
        channel = columns[0][1][2] - (columns[0][0][2] + sram_height)
        planned_channel = number("channel_height")
        failures.check(abs(channel - planned_channel) <= number("row_height"), f"channel {channel:.2f} um, planned {planned_channel:.2f}")
        upper_top = columns[0][1][2] + sram_height
        if arrangement == "north":
            failures.check(core[3] - upper_top < number("row_height"), f"upper row ends {core[3] - upper_top:.2f} um below the north edge")
            failures.check(columns[1][0][1] + sram_width <= keepout[0] - number("macro_halo") + 1e-6, "the east column reaches the keep-out")
        elif failures.check(arrangement == "below_keepout", f"bank arrangement {arrangement}, planned north or below_keepout"):
            failures.check(upper_top <= keepout[1] - number("macro_halo") + 1e-6, "the upper row reaches the keep-out")
        print(f"banks: {arrangement}, channel {channel:.2f} um, south region {columns[0][0][2] - core[1]:.2f} um, "
              f"column gap {gap:.2f} um")
    elif arrangement is None and all(len(column) == 4 for column in columns):
        gap = columns[1][0][1] - (columns[0][0][1] + sram_width)
        planned_gap = number("column_gap")
        failures.check(abs(gap - planned_gap) <= number("track_pitch_x"), f"column gap {gap:.2f} um, planned {planned_gap:.2f}")
        for column in columns:
            channel_a = (column[0][2] + sram_height, column[1][2])
            channel_b = (column[2][2] + sram_height, column[3][2])
            failures.check(column[2][2] - column[1][2] >= sram_height - 1e-6, "the middle banks overlap")
            failures.check(channel_b[1] <= keepout[1] + 1e-6, "channel B reaches into the keep-out's rows")
            north_margin = die_height - (column[3][2] + sram_height)
            failures.check(90.0 <= north_margin <= 130.0, f"north margin {north_margin:.1f} um, planned about 109")
        failures.check(columns[1][0][1] + sram_width <= keepout[0], "the east column reaches under the keep-out")

    # scan chains
    scan_map = words("scan_flop_map")
    scan_masters = set(scan_map[1::2])
    chains, ends = trace_chains(design, scan_masters, failures)
    count = int(number("scan_chain_count"))
    lengths = [len(chains.get(k, [])) for k in range(count)]
    print(f"scan chains: {lengths}")
    for k in range(count):
        failures.check(ends.get(k) == f"scan_out[{k}]", f"chain {k} from scan_in[{k}] ends at {ends.get(k, 'no port')}")
        if chains.get(k):
            failures.check(not matches(chains[k][-1], [value("synchronizer_first_stage")]),
                           f"chain {k} ends on {chains[k][-1]}, a synchronizer's first stage")
    failures.check(lengths and max(lengths) - min(lengths) <= 1 and min(lengths) > 0, f"chain lengths {lengths} are not balanced")
    # spare flip-flops are tied off and stay off the chains
    scan_flops = {name for name, entry in design.components.items()
                  if entry[0] in scan_masters and not name.startswith("spare_")}
    stitched = set().union(*[set(chain) for chain in chains.values()]) if chains else set()
    failures.check(stitched == scan_flops, f"{len(scan_flops - stitched)} scan flops are on no chain")

    # routing layers
    failures.check(value("signal_layers") == "Metal1-Metal5", f"signal layers {value('signal_layers')}, planned Metal1-Metal5")
    failures.check(value("highest_signal_layer") == "Metal5", "the highest signal layer is not Metal5")
    failures.check(words("keepout_layers") == ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"], "keep-out layers differ from Metal1 to Metal5")
    above = [layer for layer in design.signal_layers if layer.startswith("Top")]
    failures.check(not above, f"signal wires on {above}")
    strays = sorted({layer for layer, box, shape in design.supply_shapes if shape != "DRCFILL" and layer not in SUPPLY_LAYERS})
    failures.check(not strays, f"supply wires on {strays}")
    macro_boxes = [(x, y, x + sram_width, y + sram_height) for x, y, orient, status, name in banks.values()]
    outside = [box for layer, box, shape in design.supply_shapes if layer == "Metal5" and shape == "STRIPE" and not any(covers(
        (m[0] - 3, m[1] - 3, m[2] + 3, m[3] + 3), box) for m in macro_boxes)]
    failures.check(not outside, f"{len(outside)} Metal5 supply wires lie off the SRAMs")

    # metal fill: inside the core, clear of the keep-out, the SRAMs' own layers, the signal pins and the TopMetal2
    # supply bands that the abstract leaves open
    if design.fills:
        if failures.check(arguments.fill_pin_clearance is not None, "the layout has fill and no pin clearance was given"):
            clearance = arguments.fill_pin_clearance
            sram_layers = macro_layers[value("sram_master")]
            band = pitches.get("TopMetal2", 0.0) + arguments.fill_spacing
            stripes = [box for layer, box, shape in design.supply_shapes if layer == "TopMetal2" and shape == "STRIPE"]
            bands = [(box[0], box[1] - band, box[2], box[3] + band) if box[2] - box[0] >= box[3] - box[1]
                     else (box[0] - band, box[1], box[2] + band, box[3]) for box in stripes]
            failures.check(bool(stripes), "no TopMetal2 supply stripe found")
            faults = collections.Counter()
            for layer, box in design.fills:
                if not covers(core, box):
                    faults["outside the core"] += 1
                if overlaps(box, keepout):
                    faults["in the keep-out"] += 1
                if layer in sram_layers and any(overlaps(box, macro) for macro in macro_boxes):
                    faults[f"over an SRAM on {layer}"] += 1
                if layer == "TopMetal2" and any(overlaps(box, open_band) for open_band in bands):
                    faults["in a TopMetal2 supply band"] += 1
                if min(box[0], box[1], die_width - box[2], die_height - box[3]) < clearance + 10.0:
                    for name, pin_layer, pin in design.pin_boxes:
                        if overlaps(box, (pin[0] - clearance, pin[1] - clearance, pin[2] + clearance, pin[3] + clearance)):
                            faults[f"within {clearance:g} um of a pin"] += 1
                            break
            for fault, count in sorted(faults.items()):
                failures.check(False, f"{count} fill shapes {fault}")
            print(f"fill: {len(design.fills)} shapes on {len(set(layer for layer, box in design.fills))} layers, "
                  f"{sum(faults.values())} misplaced")

    print(f"{arguments.def_file}: utilization {100 * utilization:.1f}%, {len(intruders)} nets wired in the keep-out, "
          f"{failures.count} failures")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
