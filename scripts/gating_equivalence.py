#!/usr/bin/env python3

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

MODULES = {
    "bank_tile": {
        "clock": "clock",
        "resets": ["reset_n"],
        "tied": {"scan_mode": "1'b0"},
        "sram": "memory.memory",
        "depth": 20,
    },
    "half_iteration_control": {
        "clock": "core_clock",
        "resets": ["core_reset_n", "bus_reset_in_core_n"],
        "tied": {},
        "sram": None,
        "depth": 16,
    },
    "ahb_registers": {
        "clock": "bus_clock",
        "resets": ["HRESETn", "bus_reset_n", "core_reset_in_bus_n"],
        "tied": {},
        "sram": None,
        "depth": 30,
    },
}
SHARED_SOURCES = ["clock_gate.sv", "synchronizer.sv", "sram_bank.sv"]
CELL_MODELS = pathlib.Path(__file__).resolve().parent.parent / "flow" / "checks" / "gating_cells.sv"
PORT_PATTERN = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")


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


def harness(module, settings, gate_ports, base_ports):
    clock = settings["clock"]
    tied = dict(settings["tied"], scan_en="1'b0")
    inputs = [(width, name) for direction, width, name in gate_ports if direction == "input" and name not in tied]
    outputs = [(width, name) for direction, width, name in gate_ports if direction == "output"]
    lines = ["module gating_harness ("]
    lines += ["  input logic global_clock,"]
    lines += [f"  input logic {width} {name}," for width, name in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for width, name in outputs:
        lines.append(f"  logic {width} gold_{name};")
        lines.append(f"  logic {width} gate_{name};")
    lines += ["", "  logic first = 1'b1;", "  logic clock_last = 1'b1;", ""]
    lines += ["  always_ff @(posedge global_clock) begin", "    first <= 1'b0;", f"    clock_last <= {clock};", "  end", ""]

    for prefix, instance, suffix, own_ports in (("gold", "u_gold", "_base", base_ports), ("gate", "u_gate", "", gate_ports)):
        connections = []
        for direction, width, name in own_ports:
            if direction == "output":
                connections.append(f"    .{name} ({prefix}_{name})")
            else:
                connections.append(f"    .{name} ({tied.get(name, name)})")
        lines.append(f"  {module}{suffix} {instance} (")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    # one step per clock phase; clock low in step 0, every reset asserted in step 0
    lines += ["  always_comb begin", f"    assume ({clock} == !clock_last);"]
    for reset in settings["resets"]:
        lines.append(f"    if (first) assume (!{reset});")
    if settings["sram"]:
        lines.append(f"    assume (u_gold.{settings['sram']}.read_value == u_gate.{settings['sram']}.read_value);")
    lines += ["  end", ""]

    checks = {}
    lines.append("  always_comb begin")
    for width, name in outputs:
        lines.append(f"    assert (gold_{name} == gate_{name});")
        checks[len(lines)] = name
    if settings["sram"]:
        gold = f"u_gold.{settings['sram']}"
        gate = f"u_gate.{settings['sram']}"
        for label, condition, pin in (("sram A_MEN", "1'b1", "A_MEN"), ("sram A_WEN", "A_MEN", "A_WEN"),
                                      ("sram A_REN", "A_MEN", "A_REN"), ("sram A_ADDR", "A_MEN", "A_ADDR"),
                                      ("sram A_DIN", "A_MEN & A_WEN", "A_DIN")):
            guard = " & ".join(f"{gold}.{term}" for term in condition.split(" & ")) if condition != "1'b1" else "1'b1"
            lines.append(f"    if ({guard}) assert ({gold}.{pin} == {gate}.{pin});")
            checks[len(lines)] = label
    lines += ["  end", "", "endmodule", ""]
    text = "\n".join(lines)
    numbered = {}
    for number, line in enumerate(text.splitlines(), start=1):
        for key, name in checks.items():
            if line == lines[key - 1]:
                numbered[number] = name
    return text, numbered, [name for _, name in inputs]


def parse_vcd(path):
    identifiers = {}
    values = {}
    scope = []
    changes = []
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 1:
                identifiers.setdefault(words[3], words[4])
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                changes.append((time, words[0][1:], words[0][0]))
            elif words[0][0] == "b" and len(words) == 2:
                changes.append((time, words[1], words[0][1:]))
    for time, identifier, value in changes:
        if identifier in identifiers:
            values.setdefault(identifiers[identifier], []).append((time, value))
    return values


def value_at(history, time):
    current = "0"
    for change_time, value in history:
        if change_time > time:
            break
        current = value
    return int(current.replace("x", "0").replace("z", "0"), 2)


def counterexample(vcd, inputs, failed, step):
    values = parse_vcd(vcd)
    if not values:
        return ["  (empty trace)"]
    # the solver writes step n at time 10 n
    period = 10
    report = []
    for current in range(step + 1):
        time = current * period
        phase = "rise" if current % 2 else "low "
        shown = []
        for name in inputs:
            if name in values:
                number = value_at(values[name], time)
                if number:
                    shown.append(f"{name}={number:#x}")
        report.append(f"  step {current:3d} cycle {current // 2:3d} {phase} " + " ".join(shown))
    for name in failed:
        if not name.startswith("sram") and f"gold_{name}" in values:
            gold = value_at(values[f"gold_{name}"], step * period)
            gate = value_at(values[f"gate_{name}"], step * period)
            report.append(f"  {name}: ungated {gold:#x}, gated {gate:#x} at step {step}")
    return report


def check(module, arguments):
    settings = MODULES[module]
    work = pathlib.Path(arguments.out) / module
    work.mkdir(parents=True, exist_ok=True)
    rtl = pathlib.Path(arguments.rtl)

    gate_text = (rtl / f"{module}.sv").read_text()
    base_text = base_source(arguments.base, f"{module}.sv")
    gate_ports = ports(gate_text, module)
    base_ports = ports(base_text, module)
    if [port for port in gate_ports if port[2] != "scan_en"] != [port for port in base_ports if port[2] != "scan_en"]:
        return module, False, ["ports differ between the two versions, beyond scan_en"]
    for name in SHARED_SOURCES:
        if base_source(arguments.base, name) != (rtl / name).read_text():
            return module, False, [f"{name} differs from {arguments.base}, so the two sides would not share it"]

    renamed = re.sub(rf"\bmodule\s+{module}\b", f"module {module}_base", base_text, count=1)
    (work / f"{module}_base.sv").write_text(renamed)
    text, checks, inputs = harness(module, settings, gate_ports, base_ports)
    (work / "harness.sv").write_text(text)

    sources = [str(work / "harness.sv"), str(work / f"{module}_base.sv"), str(rtl / f"{module}.sv")]
    sources += [str(rtl / name) for name in SHARED_SOURCES] + [str(CELL_MODELS)]
    script = "\n".join([
        f"read_slang --top gating_harness {' '.join(sources)}",
        "hierarchy -top gating_harness",
        "proc",
        "flatten",
        "setundef -zero",
        "setundef -undriven -anyseq w:*.read_value",
        "check -assert",
        "formalff -clk2ff w:global_clock %co1 t:$dff %i",
        "clk2fflogic",
        "chformal -lower",
        "chformal -assert2assume c:u_gold.* c:u_gate.*",
        "setundef -zero -init",
        "opt_clean",
        "tee -o " + str(work / "stat.txt") + " stat",
        "write_smt2 -wires " + str(work / "harness.smt2"),
    ])
    (work / "prepare.ys").write_text(script + "\n")
    prepare = subprocess.run(["yosys", "-q", "-l", str(work / "prepare.log"), "-s", str(work / "prepare.ys")],
                             capture_output=True, text=True)
    if prepare.returncode != 0:
        return module, False, ["yosys failed:"] + prepare.stderr.strip().splitlines()[-5:]

    # the only free values inside the design are the two SRAM read words, and check -assert found no other
    # undriven net
    statistics = (work / "stat.txt").read_text()
    if bool(settings["sram"]) != bool(re.search(r"\$anyseq", statistics)):
        return module, False, ["the SRAM read words are not the only free values"]
    if not re.search(r"\$assert", statistics):
        return module, False, ["no assertion reached the model"]

    depth = arguments.depth or settings["depth"]
    steps = 2 * depth + 1
    command = ["yosys-smtbmc", "-s", arguments.solver, "-t", str(steps), "--dump-vcd", str(work / "trace.vcd"),
               str(work / "harness.smt2")]
    (work / "command.txt").write_text(" ".join(command) + "\n")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        output = run.stdout
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        (work / "smtbmc.log").write_text(output)
        reached = re.findall(r"Checking assertions in step (\d+)", output)
        last = int(reached[-1]) if reached else -1
        return module, False, [f"time-out after {arguments.timeout} s, last step started {last} "
                               f"(cycle {last // 2}), proof incomplete"]
    (work / "smtbmc.log").write_text(output)

    if "Status: PASSED" in output and run.returncode == 0:
        return module, True, [f"no difference in {steps} steps ({depth} cycles) from reset"]
    failed_lines = [int(line) for line in re.findall(r"Assert failed in gating_harness: \S*harness\.sv:(\d+)", output)]
    if not failed_lines:
        return module, False, ["solver gave no status:"] + output.strip().splitlines()[-5:]
    step_match = re.findall(r"Checking assertions in step (\d+)", output)
    step = int(step_match[-1]) if step_match else 0
    failed = [checks.get(line, f"harness line {line}") for line in failed_lines]
    report = [f"difference at step {step} (cycle {step // 2}) in: {', '.join(failed)}",
              "counterexample, non-zero inputs per step:"]
    report += counterexample(work / "trace.vcd", inputs, failed, step)
    return module, False, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="HEAD", help="git revision of the ungated RTL")
    parser.add_argument("--rtl", default="rtl", help="folder of the gated RTL")
    parser.add_argument("--out", default="build/gating_equivalence")
    parser.add_argument("--depth", type=int, default=0, help="clock cycles from reset, else the module's own")
    parser.add_argument("--solver", default="yices")
    parser.add_argument("--timeout", type=int, default=1500, help="seconds per module")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("modules", nargs="*", default=list(MODULES))
    arguments = parser.parse_args()

    status = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(check, module, arguments) for module in arguments.modules]
        for future in futures:
            module, passed, report = future.result()
            print(f"{module}: {'PASS' if passed else 'FAIL'}, {report[0]}")
            for line in report[1:]:
                print(line)
            status |= 0 if passed else 1
    passed = sum(1 for future in futures if future.result()[1])
    print(f"{passed} passed, {len(futures) - passed} failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
