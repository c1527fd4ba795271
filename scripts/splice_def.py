#!/usr/bin/env python3

import argparse
import re
import sys


def read_section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.startswith("    - "):
            raise ValueError(f"unexpected line {index + 1}: {line.rstrip()}")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        found[name] = lines[first:index]
        order.append(name)
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="names of the nets to take from the routed DEF")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    base = open(arguments.base).read().splitlines(keepends=True)
    routed = open(arguments.routed).read().splitlines(keepends=True)
    names = [line.strip() for line in open(arguments.nets) if line.strip()]

    base_start, base_end = read_section(base, "NETS")
    base_nets, order = entries(base, base_start, base_end)
    routed_start, routed_end = read_section(routed, "NETS")
    routed_nets, _ = entries(routed, routed_start, routed_end)

    missing = [name for name in names if name not in routed_nets]
    if missing:
        sys.exit(f"splice: the routed DEF has no regular net {', '.join(missing)}")
    unrouted = [name for name in names if not any("ROUTED" in line for line in routed_nets[name])]
    if unrouted:
        sys.exit(f"splice: {', '.join(unrouted)} carry no wiring in the routed DEF")

    # vias that the router made and the base lacks
    base_vias_start, base_vias_end = read_section(base, "VIAS")
    routed_vias_start, routed_vias_end = read_section(routed, "VIAS")
    base_vias, _ = entries(base, base_vias_start, base_vias_end)
    routed_vias, routed_via_order = entries(routed, routed_vias_start, routed_vias_end)
    used = set()
    for name in names:
        for line in routed_nets[name]:
            used.update(re.findall(r"\) (\S+)(?= |$)", line.rstrip(" ;\n")))
    new_vias = [via for via in routed_via_order if via in used and via not in base_vias]
    for via in routed_vias:
        if via in base_vias and via in used and routed_vias[via] != base_vias[via]:
            sys.exit(f"splice: via {via} differs between the two DEFs")

    # only the routed nets' entries change, so every other line of the base stays as it was
    added = [name for name in names if name not in base_nets]
    replaced = [name for name in names if name in base_nets]
    output = []
    output.extend(base[:base_vias_start])
    output.append(re.sub(r"\d+", str(len(base_vias) + len(new_vias)), base[base_vias_start], count=1))
    output.extend(base[base_vias_start + 1:base_vias_end])
    for via in new_vias:
        output.extend(routed_vias[via])
    output.extend(base[base_vias_end:base_start])
    output.append(re.sub(r"\d+", str(len(order) + len(added)), base[base_start], count=1))
    for name in order:
        output.extend(routed_nets[name] if name in replaced else base_nets[name])
    for name in added:
        output.extend(routed_nets[name])
    output.extend(base[base_end:])
    open(arguments.output, "w").write("".join(output))
    print(f"splice: {len(replaced)} nets replaced, {len(added)} added, {len(new_vias)} vias added, "
          f"{len(order) + len(added)} nets in {arguments.output}")


if __name__ == "__main__":
    main()
