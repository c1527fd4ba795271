#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

MODULES = {
    "bank_tile": {
        "clock": "clock",
        "resets": ["reset_n", "count_reset_n"],
        "held": ["scan_mode"],
    },
    "half_iteration_control": {
        "clock": "core_clock",
        "resets": ["core_reset_n", "core_reset_handshake_n", "bus_reset_in_core_n"],
        "held": [],
    },
    "ahb_registers": {
        "clock": "bus_clock",
        "resets": ["HRESETn", "bus_reset_n", "bus_reset_handshake_n", "core_reset_in_bus_n"],
        "held": [],
    },
}
SHARED_SOURCES = ["sram_bank.sv", "clock_gate.sv", "synchronizer.sv"]
PORT_PATTERN = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")
PROVED, DIFFERENT = 0, 1


def ports(text, module):
    header = re.search(rf"module\s+{module}\b.*?\);", text, re.S)
    if not header:
        raise SystemExit(f"{module}: no module header")
    found = []
    for line in header.group(0).splitlines():
        match = PORT_PATTERN.match(line)
        if match:
            found.append((match.group(1), match.group(2) or "", match.group(3)))
    return found


def base_source(revision, name):
    return subprocess.run(["git", "show", f"{revision}:rtl/{name}"], check=True, capture_output=True, text=True).stdout


def split_or(expression):
    terms, depth, start = [], 0, 0
    for position, character in enumerate(expression):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == "|" and depth == 0:
            terms.append(expression[start:position])
            start = position + 1
    terms.append(expression[start:])
    return [term.strip() for term in terms]


def drop_term(text, gate, term):
    instance = list(re.finditer(rf"\bclock_gate\s+{re.escape(gate)}\s*\(.*?\);", text, re.S))
    if len(instance) != 1:
        raise SystemExit(f"--drop: {gate} is {'not' if not instance else 'more than once'} a clock_gate here")
    enable = re.search(r"\.enable\s*\((.*)\)\s*,\s*$", instance[0].group(0), re.M)
    places = [(instance[0].start() + enable.start(1), instance[0].start() + enable.end(1), "the enable")]
    for name in re.findall(r"\b[a-z_]\w*\b", enable.group(1)):
        assign = re.search(rf"^\s*assign\s+{name}\s*=\s*(.*?);", text, re.M | re.S)
        if assign:
            places.append((assign.start(1), assign.end(1), f"assign {name}"))

    wanted = re.sub(r"\s", "", term)
    for start, end, place in places:
        terms = split_or(text[start:end])
        kept = [item for item in terms if re.sub(r"\s", "", item) != wanted]
        if len(kept) < len(terms) and kept:
            return text[:start] + " | ".join(kept) + text[end:], place
    raise SystemExit(f"--drop: {term} is no term of an OR in the enable of {gate} or in what it names")


def check(module, arguments, drop):
    settings = MODULES[module]
    work = pathlib.Path(arguments.out) / module
    shutil.rmtree(work, ignore_errors=True)
    golden = work / "golden"
    candidate = work / "candidate"
    golden.mkdir(parents=True)
    candidate.mkdir()

    # release 1.1 from git, the gated RTL from its folder, each with its own shared sources
    rtl = pathlib.Path(arguments.rtl)
    names = [f"{module}.sv"] + SHARED_SOURCES
    for name in names:
        (golden / name).write_text(base_source(arguments.base, name))
        shutil.copy(rtl / name, candidate / name)

    notes = []
    if drop:
        text, place = drop_term((candidate / f"{module}.sv").read_text(), *drop)
        (candidate / f"{module}.sv").write_text(text)
        notes.append(f"checking a copy whose {drop[0]} lacks {drop[1]} ({place})")

    gate_ports = ports((candidate / f"{module}.sv").read_text(), module)
    base_ports = ports((golden / f"{module}.sv").read_text(), module)
    if [port for port in gate_ports if port[2] != "scan_en"] != [port for port in base_ports if port[2] != "scan_en"]:
        return False, ["ports differ between the two versions, beyond scan_en"] + notes

    # scan_en is held at 0: as an input where release 1.1 has the port, tied inside the gated copy otherwise
    command = shlex.split(arguments.prover) + ["--top", module, "--clock", settings["clock"], "--out", str(work / "proof")]
    command += [f"--reset={reset}=0" for reset in settings["resets"]]
    command += [f"--hold={name}=0" for name in settings["held"]]
    if any(port[2] == "scan_en" for port in base_ports):
        command.append("--hold=scan_en=0")
    elif any(port[2] == "scan_en" for port in gate_ports):
        command.append("--tie=scan_en")
    command += ["--golden"] + [str(golden / name) for name in names]
    command += ["--candidate"] + [str(candidate / name) for name in names]
    (work / "command.txt").write_text(shlex.join(command) + "\n")

    # the prover runs in a session of its own, so that a time-out ends the whole of it
    started = time.monotonic()
    prover = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              start_new_session=True)
    try:
        output, _ = prover.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(prover.pid, signal.SIGKILL)
        prover.communicate()
        return False, [f"no verdict after {arguments.timeout} s, so no proof"] + notes
    seconds = time.monotonic() - started
    (work / "proof.log").write_text(output)
    lines = output.strip().splitlines()

    if prover.returncode == PROVED:
        return True, [f"equal to {arguments.base} with no bound, from reset, in {seconds:.1f} s"] + notes + lines
    if prover.returncode == DIFFERENT:
        return False, [f"differs from {arguments.base}, in {seconds:.1f} s"] + notes + lines
    return False, [f"no proof, the prover ended undecided (exit {prover.returncode}) after {seconds:.1f} s"] + notes + lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="HEAD", help="git revision of the ungated RTL")
    parser.add_argument("--rtl", default="rtl", help="folder of the gated RTL")
    parser.add_argument("--out", default="build/gating_equivalence")
    parser.add_argument("--prover", required=True, help="command that proves one module")
    parser.add_argument("--drop", metavar="GATE:TERM",
                        help="check only the module of GATE, on a copy whose enable lacks TERM; it must fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per module")
    parser.add_argument("modules", nargs="*", default=list(MODULES))
    arguments = parser.parse_args()

    drop = None
    modules = arguments.modules
    if arguments.drop:
        drop = tuple(arguments.drop.split(":", 1))
        if len(drop) != 2:
            parser.error("--drop takes GATE:TERM")
        pattern = re.compile(rf"\bclock_gate\s+{re.escape(drop[0])}\s*\(")
        modules = [module for module in MODULES
                   if pattern.search((pathlib.Path(arguments.rtl) / f"{module}.sv").read_text())]
        if len(modules) != 1:
            parser.error(f"{drop[0]} is a clock gate of {len(modules)} of the modules, not of one")

    results = []
    for module in modules:
        passed, report = check(module, arguments, drop)
        print(f"{module}: {'PASS' if passed else 'FAIL'}, {report[0]}")
        for line in report[1:]:
            print(f"  {line}")
        results.append(passed)
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
