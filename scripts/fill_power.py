#!/usr/bin/env python3
"""Switching power that the metal fill adds: each net's added capacitance at the toggle rate of its driver."""

import argparse
import re
import sys


def read_spef(path):
    """{net: (total capacitance in pF, driver)}; the driver is 'instance.pin' or a port name."""
    names = {}
    nets = {}
    scale = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * scale, None]
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith(("*CAP", "*RES", "*END")):
                section = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                fields = line.split()
                direction = fields[2]
                terminal = names.get(fields[1].split(":")[0], fields[1].split(":")[0])
                if fields[0] == "*I":
                    pin = fields[1].rsplit(":", 1)[1]
                    if direction == "O":
                        nets[net][1] = f"{terminal}.{pin}"
                elif direction == "I":
                    nets[net][1] = terminal
            elif net is None and re.match(r"^\*\d+ ", line):
                key, value = line.split()[:2]
                names[key] = value
    if scale is None:
        sys.exit(f"{path}: no *C_UNIT line")
    return nets


def read_activity(path):
    """{pin or port: transitions per second}"""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        sys.exit(f"{path}: no activity")
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="parasitics without fill, at the power's corner")
    parser.add_argument("--filled", required=True, help="parasitics with the fill, at the same corner")
    parser.add_argument("--activity", required=True, help="toggle rates of the power run, by pin")
    parser.add_argument("--voltage", type=float, required=True)
    arguments = parser.parse_args()

    base = read_spef(arguments.base)
    filled = read_spef(arguments.filled)
    rates = read_activity(arguments.activity)
    if set(base) != set(filled):
        sys.exit(f"the two parasitics name different nets ({len(set(base) ^ set(filled))} differ)")

    added = 0.0
    base_wire = 0.0
    missing = []
    for net, (capacitance, driver) in base.items():
        extra = filled[net][0] - capacitance
        key = (driver or "").replace("\\", "")
        if key not in rates:
            missing.append(net)
            continue
        added += 0.5 * extra * 1e-12 * arguments.voltage ** 2 * rates[key]
        base_wire += 0.5 * capacitance * 1e-12 * arguments.voltage ** 2 * rates[key]
    total_base = sum(capacitance for capacitance, driver in base.values())
    total_filled = sum(capacitance for capacitance, driver in filled.values())
    print(f"nets {len(base)}, {len(missing)} without a driver's toggle rate")
    print(f"wire capacitance {total_base:.3f} pF without fill, {total_filled:.3f} pF with it "
          f"(+{100 * (total_filled / total_base - 1):.2f}%)")
    print(f"wire switching power {1e3 * base_wire:.3f} mW without fill, {1e3 * (base_wire + added):.3f} mW with it")
    print(f"added switching power {1e3 * added:.3f} mW")
    return 1 if len(missing) > 0.01 * len(base) else 0


if __name__ == "__main__":
    sys.exit(main())
