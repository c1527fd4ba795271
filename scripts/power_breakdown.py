#!/usr/bin/env python3
"""Break the workload power of a sign-off run down by kind of cell, by unit and by clock domain.

Reads the per-instance power table and the per-pin activity that the sign-off power step wrote, and the
layout's netlist for the connections. Clock domains are traced from each register's clock pin up through
clock buffers, inverters, muxes and clock gates to a clock port or to the divider gates. For every clock
gate the duty of its enable on the workload is given, and for every register how many of its clock's
rising edges leave its output unchanged ("clocked while its data holds").

Every instance of the netlist must have a row in the power table and every row a kind; anything else is
an error, never a silent zero.
"""
import argparse
import collections
import re
import sys

KINDS = [
    ("fill and decap", r"^sg13g2_(fill|decap)", "master"),
    ("spare cells", r"^spare_", "name"),
    ("tie cells", r"^sg13g2_tie", "master"),
    ("antenna diodes", r"^sg13g2_antenna", "master"),
    ("SRAMs", r"^RM_IHPSG13_", "master"),
    ("flip-flops", r"^sg13g2_s?dfrbpq?_\d", "master"),
    ("clock gates", r"^sg13g2_s?lgcp_\d", "master"),
    ("lock-up latches", r"^lockup_", "name"),
    ("port buffers", r"^(input|output)[0-9]+$|_port_buffer[0-9]*$|^scan_out_buffer_", "name"),
    ("scan_en and scan_mode trees", r"^scan_(en|mode)_tree_", "name"),
    ("clock tree buffers", r"^clkbuf_|^clkload|^sram_clock_buffer_|^clkgate_enable[0-9]+$", "name"),
    ("copies of clock muxes", r"^clone_[0-9]+_", "name"),
    ("shift clock delay cells", r"^(bus|core)_scan_clock(_repair)?_delay_", "name"),
    ("placement repair buffers", r"^rebuffer[0-9]+$", "name"),
    ("electrical repair buffers", r"^(fanout|load_slew|max_cap|max_length|wire)[0-9]+", "name"),
    ("setup repair cells", r"^(split|remap|gate_clone|sizeup)[0-9]*", "name"),
    ("hold buffers", r"^hold[0-9]+", "name"),
    ("ECO cells", r"^eco_", "name"),
    ("logic from synthesis", r"^_[0-9]+_$|\.", "name"),
]

FLOPS = re.compile(r"^sg13g2_(s?dfrbpq?|dfrbp|sdfrbp|sdfbbp|dfrbpq)_\d")
LATCHES = re.compile(r"^sg13g2_dl")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|mux2)_\d")

UNITS = [
    (r"^bank\[\d+\]\.u_bank_tile\.", "bank tiles"),
    (r"^u_registers\.", "AHB registers"),
    (r"^u_control\.", "half-iteration control"),
    (r"^u_clock_reset\.", "clocks and resets"),
    (r"^u_detector_port\.", "detector port"),
    (r"^u_decoder_port\.", "decoder port"),
    (r"^u_detector_reorder\.|^u_det_reorder\.", "detector reorder buffer"),
    (r"^u_decoder_reorder\.|^u_dec_reorder\.", "decoder reorder buffer"),
]


def unit_of(name, prefix=""):
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    if "." in name:
        return name.split(".")[0]
    return "top"


def parse_netlist(path):
    """instance -> (master, {pin: net}); nets keep their escaped names without the backslash"""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, connections)
    return instances


def parse_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--activity", required=True, help="per-pin activity that the sign-off run annotated")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--global-def", help="global placement DEF: a rebuffer cell absent from it is setup repair's")
    parser.add_argument("--core-prefix", default="", help="instance path of the core, such as the derivative's u_store.")
    parser.add_argument("--detector-gate", default="u_clock_reset.u_detector_gate.u_cell")
    parser.add_argument("--decoder-gate", default="u_clock_reset.u_decoder_gate.u_cell")
    parser.add_argument("--hold-fraction", type=float, default=0.9,
                        help="a register counts as clocked while its data holds when at least this share of its "
                             "clock's edges leave its output unchanged")
    parser.add_argument("--output", required=True, help="figures, one per line: group | name <tab> value")
    parser.add_argument("--table", help="the same as reStructuredText tables")
    args = parser.parse_args()

    power = {}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"error: unexpected header in {args.instances}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"error: unparsed line in {args.instances}: {line!r}")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    activity = parse_activity(args.activity)
    if not activity:
        sys.exit(f"error: no activity in {args.activity}")
    instances = parse_netlist(args.netlist)
    missing = [name for name in instances if name not in power]
    extra = [name for name in power if name not in instances]
    if missing or extra:
        sys.exit(f"error: {len(missing)} netlist instances without power (such as {missing[:3]}), "
                 f"{len(extra)} power rows not in the netlist (such as {extra[:3]})")

    placer_buffers = None
    if args.global_def:
        placer_buffers = set(re.findall(r"^\s*-\s+(rebuffer[0-9]+)\s", open(args.global_def).read(), re.M))

    def kind_of(name, master):
        for kind, pattern, field in KINDS:
            if re.search(pattern, master if field == "master" else name):
                if kind == "placement repair buffers" and placer_buffers is not None and name not in placer_buffers:
                    return "setup repair cells"
                return kind
        raise SystemExit(f"error: no kind for {name} ({master})")

    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK", "Q_N", "L_HI", "L_LO", "A_DOUT", "DOUT") or pin.startswith("A_DOUT"):
                driver[net] = (name, pin)

    # trace a clock pin's net up to its source; returns (domain, gates on the way)
    gate_domain = {args.core_prefix + args.detector_gate: "clk_det", args.core_prefix + args.decoder_gate: "clk_dec"}
    trace_cache = {}

    def trace(net):
        if net in trace_cache:
            return trace_cache[net]
        path = []
        gates = []
        domain = None
        current = net
        for _ in range(100):
            if current in ("clk_s", "HCLK", "scan_clk"):
                domain = current
                break
            if current in trace_cache:
                domain, upper = trace_cache[current]
                gates += upper
                break
            path.append((current, len(gates)))
            if current not in driver:
                domain = "unknown"
                break
            inst, pin = driver[current]
            master, pins = instances[inst]
            if inst in gate_domain:
                domain = gate_domain[inst]
                break
            if CLOCK_GATE.match(master):
                gates.append(inst)
                current = pins["CLK"]
            elif master.startswith("sg13g2_mux2"):
                current = pins["A0"]
            elif CLOCK_PASS.match(master) or master.startswith("sg13g2_dlygate"):
                current = pins["A"]
            else:
                domain = "unknown"
                break
        domain = domain or "unknown"
        # a net sees only the gates above it
        for step, seen in path:
            trace_cache.setdefault(step, (domain, gates[seen:]))
        return trace_cache.get(net, (domain, gates))

    figures = collections.OrderedDict()

    def add(group, key, value):
        figures.setdefault(group, collections.OrderedDict())
        figures[group][key] = figures[group].get(key, 0.0) + value

    total = 0.0
    kind_of_inst = {}
    for name, (master, pins) in instances.items():
        cell, internal, switching, leakage, whole = power[name]
        kind = kind_of(name, master)
        kind_of_inst[name] = kind
        total += whole
        add("power by kind (mW)", kind, whole * 1e3)
        add("internal power by kind (mW)", kind, internal * 1e3)
        add("switching power by kind, the nets that each kind drives (mW)", kind, switching * 1e3)
        add("cells by kind", kind, 1)
    add("total", "power (mW)", total * 1e3)

    # registers
    register_rows = []
    gate_registers = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if not (FLOPS.match(master) or (LATCHES.match(master) and "GATE_N" in pins)) or name.startswith("spare_"):
            continue
        clock_pin = "CLK" if "CLK" in pins else "GATE_N"
        domain, gates = trace(pins[clock_pin])
        gated = bool(gates)
        for gate in gates[:1]:
            gate_registers[gate].append(name)
        cell, internal, switching, leakage, whole = power[name]
        clock_rate = activity.get(f"{name}.{clock_pin}", (None, None))[0]
        q_rate = activity.get(f"{name}.Q", (None, None))[0]
        if clock_rate is None or q_rate is None:
            sys.exit(f"error: no activity for {name}.{clock_pin} or {name}.Q")
        edges = clock_rate / 2.0
        holding = 1.0 - (q_rate / edges) if edges > 0 else 1.0
        register_rows.append((name, master, domain, gated, edges, holding, whole))
        label = f"{domain}, {'behind a clock gate' if gated else 'free-running'}"
        add("registers by clock domain (count)", label, 1)
        add("registers by clock domain (mW)", label, whole * 1e3)
        add("register power by unit (mW)", unit_of(name, args.core_prefix), whole * 1e3)
        if edges > 0 and holding >= args.hold_fraction:
            add("registers clocked while their data holds (count)", label, 1)
            add("registers clocked while their data holds (mW)", label, whole * 1e3)
            register = re.sub(r"\[\d+\](\$_\w+)?$|\$_\w+$", "", name)
            register = re.sub(r"\[\d+\]\.", "[*].", register)
            add("holding registers by RTL register (count)", f"{register} ({domain}{', gated' if gated else ''})", 1)
            add("holding registers by RTL register (mW)", f"{register} ({domain}{', gated' if gated else ''})", whole * 1e3)

    # flat logic and buffers carry no unit in their names: each takes the unit that most of its loads belong to,
    # found forward through other unnamed cells
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if driver.get(net) != (name, pin):
                loads[net].append(name)
    forward = {}

    def unit_forward(name, depth=0):
        if "." in name:
            return unit_of(name, args.core_prefix)
        if name in forward:
            return forward[name]
        if depth > 200:
            return "unresolved"
        forward[name] = "unresolved"
        votes = collections.Counter()
        for pin, net in instances[name][1].items():
            if driver.get(net) != (name, pin):
                continue
            if not loads[net]:
                votes["ports"] += 1
            for load in loads[net]:
                votes[unit_forward(load, depth + 1)] += 1
        votes.pop("unresolved", None)
        forward[name] = votes.most_common(1)[0][0] if votes else "unresolved"
        return forward[name]

    sys.setrecursionlimit(10000)
    for name, (master, pins) in instances.items():
        kind = kind_of_inst[name]
        if kind in ("logic from synthesis", "placement repair buffers", "setup repair cells", "electrical repair buffers",
                    "hold buffers"):
            add(f"{kind} by the unit of their loads (mW)", unit_forward(name), power[name][4] * 1e3)

    # clock gates: enable duty, registers behind each, power
    for name, (master, pins) in sorted(instances.items()):
        if not CLOCK_GATE.match(master):
            continue
        domain, _ = trace(pins["CLK"])
        duty = activity.get(f"{name}.GATE", (None, None))[1]
        if duty is None:
            sys.exit(f"error: no activity for {name}.GATE")
        add("clock gate power (mW)", "all clock gates", power[name][4] * 1e3)
        registers = gate_registers.get(name, [])
        key = re.sub(r"\[\d+\]", "[*]", name)
        group = "clock gates by enable (count, mean duty, registers)"
        figures.setdefault(group, collections.OrderedDict())
        entry = figures[group].get(key, [0, 0.0, 0])
        entry[0] += 1
        entry[1] += duty
        entry[2] += len(registers)
        figures[group][key] = entry

    with open(args.output, "w") as handle:
        for group, values in figures.items():
            for key, value in values.items():
                if isinstance(value, list):
                    count, duty_sum, registers = value
                    handle.write(f"{group} | {key}\t{count} gates, mean enable duty {duty_sum / count:.4f}, {registers} registers\n")
                elif isinstance(value, float) and not value.is_integer():
                    handle.write(f"{group} | {key}\t{value:.4f}\n")
                else:
                    handle.write(f"{group} | {key}\t{int(value)}\n")
    if args.table:
        with open(args.table, "w") as handle:
            for group, values in figures.items():
                rows = []
                for key, value in values.items():
                    if isinstance(value, list):
                        count, duty_sum, registers = value
                        rows.append((key, f"{count}", f"{duty_sum / count:.4f}", f"{registers}"))
                    elif isinstance(value, float) and not value.is_integer():
                        rows.append((key, f"{value:.3f}"))
                    else:
                        rows.append((key, f"{int(value)}"))
                width = [max(len(r[i]) for r in rows + [tuple(["group"] * len(rows[0]))]) for i in range(len(rows[0]))]
                rule = "  ".join("=" * w for w in width)
                handle.write(f"{group}\n\n{rule}\n")
                for row in rows:
                    handle.write("  ".join(cell.ljust(w) for cell, w in zip(row, width)).rstrip() + "\n")
                handle.write(f"{rule}\n\n")
    print(f"power breakdown: {total * 1e3:.3f} mW over {len(instances)} instances")


if __name__ == "__main__":
    main()
