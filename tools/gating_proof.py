#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import subprocess
import sys

EQUIVALENT = 0
DIFFERENT = 1
UNDECIDED = 2


def reference(arguments, sources, output, log):
    command = [arguments.synthesis, "ref", "--top", arguments.top, "--lib", " ".join(arguments.lib),
               "--threads", str(arguments.threads), "--findings", f"{output}.findings", "-o", str(output)]
    with open(log, "w") as stream:
        return subprocess.run(command + sources, stdout=stream, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", action="append", default=[], help="NAME=VALUE, held for the first tick")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, held throughout")
    parser.add_argument("--tie", action="append", default=[], help="candidate input without a golden port, tied to 0")
    parser.add_argument("--golden", nargs="+", required=True)
    parser.add_argument("--candidate", nargs="+", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--out", required=True)
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--equivalence", default="eqcheck")
    arguments = parser.parse_args()

    # the checker refuses a path through a link and inputs in its own folder
    out = pathlib.Path(os.path.realpath(arguments.out))
    inputs = out / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    for stale in ("report.json", "equivalence.log", "difference.vcd"):
        (out / stale).unlink(missing_ok=True)

    # word-level references of both versions
    golden = inputs / "golden.v"
    words = inputs / "candidate_words.v"
    if reference(arguments, [os.path.abspath(name) for name in arguments.golden], golden, out / "golden.log"):
        print(f"golden reference failed, see {out / 'golden.log'}")
        return UNDECIDED
    if reference(arguments, [os.path.abspath(name) for name in arguments.candidate], words, out / "candidate.log"):
        print(f"candidate reference failed, see {out / 'candidate.log'}")
        return UNDECIDED

    # the candidate side takes gate cells only, without x; the x of both sides come from indexed selects that
    # cannot leave their range, and the golden's stay free
    ties = "".join(f"delete -port w:{name}; connect -nounset -set {name} 1'b0; " for name in arguments.tie)
    lowering = (f"read_liberty -lib {' '.join(arguments.lib)}; read_verilog -icells {words}; "
                f"hierarchy -top {arguments.top}; {ties}techmap; setundef -zero; opt_clean; "
                f"write_verilog -noexpr -noattr {inputs / 'candidate.v'}")
    lowered = subprocess.run(["yosys", "-q", "-l", str(out / "lowering.log"), "-p", lowering],
                             capture_output=True, text=True)
    if lowered.returncode:
        print(f"lowering of the candidate failed, see {out / 'lowering.log'}")
        return UNDECIDED

    # job
    def mapping(pairs):
        return "{" + ", ".join(pair.replace("=", ": ") for pair in pairs) + "}"

    libraries = ", ".join(f"'{library}'" for library in arguments.lib)
    job = [
        "input_paths:",
        "  - ['inputs/golden.v', 'inputs/golden.v.boxes']",
        "  - ['inputs/candidate.v', 'inputs/golden.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        "mode: reset",
        "registers: free",
        f"reset: {mapping(arguments.reset)}",
        "reset_cycles: 1",
        "unset_registers: coupled",
        "race: hold",
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        f"clock: [{arguments.clock}]",
    ]
    if arguments.hold:
        job.append(f"constants: {mapping(arguments.hold)}")
    job += [
        "report_json: report.json",
        "log_file: equivalence.log",
        "trace_vcd: difference.vcd",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
    ]
    (out / "job.yaml").write_text("\n".join(job) + "\n")

    # proof
    try:
        run = subprocess.run([arguments.equivalence, "--config", "job.yaml"], cwd=out, capture_output=True, text=True,
                             timeout=arguments.wall + 60)
    except subprocess.TimeoutExpired:
        print(f"no verdict after {arguments.wall + 60} s")
        return UNDECIDED
    (out / "run.log").write_text(run.stdout + run.stderr)

    shown = [re.sub(r"^\[[^]]*\] \[\w+\] \[eqcheck\] ", "", line) for line in (run.stdout + run.stderr).splitlines()]
    shown = [line for line in shown if line.startswith(("Found difference", "diagnosis:", "Verdict:"))]
    for line in shown or (run.stdout + run.stderr).strip().splitlines()[-5:]:
        print(line)
    if (out / "difference.vcd").exists():
        print(f"waves: {out / 'difference.vcd'}")
    if run.returncode == 0:
        return EQUIVALENT
    if run.returncode == 1:
        return DIFFERENT
    return UNDECIDED


if __name__ == "__main__":
    sys.exit(main())
