# ---------------------------------------------------------------------------
# port_rule_breaks.py  each tile port rule caught on a broken copy
# ---------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import signal
import subprocess

from simulation import ROOT, SimulationError, flow_home, main_guard

CASES = os.path.join(ROOT, "tests/cases/port_rules")

# Options of the sign-off bench build, so that a rule is judged as sign-off
# judges it.
OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
    "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]

# kit cells that the RTL instantiates
CELLS = """\
`timescale 1ns/1ps
module AND2x2_ASAP7_75t_R (output wire Y, input wire A, input wire B);
  assign Y = A & B;
endmodule
module OR2x2_ASAP7_75t_R (output wire Y, input wire A, input wire B);
  assign Y = A | B;
endmodule
module INVx1_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
module DFFASRHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN);
  logic state;
  always @(posedge CLK or negedge SETN or negedge RESETN)
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else state <= D;
  assign QN = ~state;
endmodule
"""

FAILED_ASSERTION = re.compile(r"Assertion failed in ([\w.\[\]$]+)")


# ----------------------------------------------------------------- inputs
def design():
    path = os.path.join(ROOT, "design.json")
    try:
        with open(path) as stream:
            config = json.load(stream)
        clocks = {clock["port"]: clock["period_ns"] for clock in config["clocks"]}
        return config["files"], config["bench"]["files"], config["bench"]["top"], clocks["clk"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SimulationError(f"cannot read the design and bench from {path}: {error}")


def cases(folder, only):
    paths = sorted(glob.glob(os.path.join(os.path.abspath(folder), "*.patch")))
    if only:
        paths = [path for path in paths if any(name in os.path.basename(path) for name in only)]
    if not paths:
        raise SimulationError(f"no patches in {folder}" + (f" matching {' '.join(only)}" if only else ""))
    found = []
    for path in paths:
        match = re.fullmatch(r"\d+_(\w+)\.patch", os.path.basename(path))
        if not match:
            raise SimulationError(f"{path}: name is not NN_<rule>.patch")
        with open(path) as stream:
            header = stream.read().split("\n--- ", 1)[0]
        run = re.search(r"^run:\s*(\S.*?)\s*$", header, re.M)
        harness = re.search(r"^bench:\s*(\S+)\s+(\w+)\s*$", header, re.M)
        if not run and not harness:
            raise SimulationError(f"{path}: no 'run: +test=...' or 'bench: FILE TOP' line before the diff")
        if harness and not os.path.isfile(os.path.join(ROOT, harness.group(1))):
            raise SimulationError(f"{path}: no bench file {harness.group(1)}")
        plusargs = tuple(run.group(1).split()) if run else ()
        found.append((path, "a_" + match.group(1), harness.groups() if harness else None, plusargs))
    return found


# The kit's memory model ORs the new word into the old one, which the macro
# does not do, so a copy with a plain write is used.
def memory_model(work):
    source = os.path.join(flow_home(), "platforms/asap7/verilog/fakeram_256x64.v")
    if not os.path.isfile(source):
        raise SimulationError(f"no model file {source}")
    with open(source) as stream:
        text = stream.read()
    text, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if count != 1:
        raise SimulationError(f"{source}: the write line was not found once ({count} times)")
    target = os.path.join(work, "fakeram_256x64.v")
    with open(target, "w") as stream:
        stream.write(text)
    return target


# ----------------------------------------------------------------- steps
def command(arguments, log, cwd, timeout):
    with open(log, "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in arguments) + "\n")
        stream.flush()
        try:
            process = subprocess.Popen(arguments, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            raise SimulationError(f"cannot start {arguments[0]}: {error.strerror}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SimulationError(f"no end after {timeout:g} s; see {log}")
    with open(log) as stream:
        return status, stream.read()


def apply(patch, tree, log):
    status, text = command(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                            "-d", tree, "-i", patch], log, ROOT, 60)
    if status != 0 or "patching file" not in text:
        raise SimulationError(f"{os.path.basename(patch)} does not apply; see {log}")


def build(work, tree, models, sources, bench, top, jobs, timeout):
    simulator = os.environ.get("SIMULATOR_VERILATE")
    if not simulator:
        raise SimulationError("SIMULATOR_VERILATE is not set; make passes the simulator's command")
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    os.makedirs(work, exist_ok=True)
    arguments = shlex.split(simulator) + OPTIONS + [
        "--Mdir", objects, "--top-module", top,
        "-I" + os.path.join(ROOT, "model"), "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.join(tree, "rtl"),
        "-I" + ROOT,
    ] + models + [os.path.join(tree, path) for path in sources] + [os.path.join(ROOT, path) for path in bench]
    log = os.path.join(work, "build.log")
    status, _ = command(arguments, log, ROOT, timeout)
    if status != 0:
        raise SimulationError(f"the bench build ended with {status}; see {log}")
    log = os.path.join(work, "compile.log")
    status, _ = command(["make", "-s", "-C", objects, "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1",
                         "OPT_GLOBAL=-O1", "OBJCACHE="], log, ROOT, timeout)
    executable = os.path.join(objects, "bench")
    if status != 0 or not os.path.isfile(executable):
        raise SimulationError(f"the bench compile ended with {status}; see {log}")
    return executable


def simulate(executable, plusargs, period, log, timeout):
    arguments = RUN_LIMITS + [executable, "+verilator+seed+1"] + plusargs + [f"+period_ns={period}"]
    status, text = command(arguments, log, ROOT, timeout)
    failures = FAILED_ASSERTION.findall(text)
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) is not None
    return status, failures, passed, text


def first_complaint(text):
    for line in text.splitlines()[1:]:
        if re.search(r"BENCH FAIL|%Error|\$stop|fatal", line, re.I):
            return line.strip()
    return "none"


# ----------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Break each tile port rule in a copy of the RTL and "
                                                 "require that the bench names exactly that rule as failed.")
    parser.add_argument("--cases", default=CASES, help="folder of NN_<rule>.patch files")
    parser.add_argument("--only", nargs="*", default=[], help="patches whose names contain one of these")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/port_rules"))
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each build and run")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    sources, top_bench, top, period = design()
    found = cases(arguments.cases, arguments.only)
    os.makedirs(arguments.work, exist_ok=True)
    cells = os.path.join(arguments.work, "cells.sv")
    with open(cells, "w") as stream:
        stream.write(CELLS)
    models = [cells, memory_model(arguments.work)]

    def bench_of(harness):
        return ([harness[0]], harness[1]) if harness else (top_bench, top)

    # unbroken copy, once for every bench and run that a patch uses
    shutil.rmtree(os.path.join(arguments.work, "unbroken"), ignore_errors=True)
    tree = os.path.join(arguments.work, "unbroken", "src")
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(tree, "rtl"))
    for harness in sorted({harness for _, _, harness, _ in found}, key=lambda item: item or ()):
        bench, bench_top = bench_of(harness)
        work = os.path.join(arguments.work, "unbroken", bench_top)
        executable = build(work, tree, models, sources, bench, bench_top, arguments.jobs, arguments.timeout)
        runs = sorted({plusargs for _, _, other, plusargs in found if other == harness})
        for index, plusargs in enumerate(runs):
            log = os.path.join(work, f"run{index}.log")
            status, failures, passed, text = simulate(executable, list(plusargs), period, log, arguments.timeout)
            what = f"{bench_top} {' '.join(plusargs)}".strip()
            if status != 0 or failures or not passed:
                raise SimulationError(f"the unbroken RTL fails {what} (exit {status}, "
                                      f"first complaint: {first_complaint(text)}); see {log}")
            print(f"{'unbroken':<30} {what:<34} passes")

    # one broken copy a rule
    results = []
    for patch, rule, harness, plusargs in found:
        name = os.path.basename(patch)[:-len(".patch")]
        bench, bench_top = bench_of(harness)
        work = os.path.join(arguments.work, name)
        shutil.rmtree(work, ignore_errors=True)
        tree = os.path.join(work, "src")
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(tree, "rtl"))
        apply(patch, tree, os.path.join(work, "patch.log"))
        executable = build(work, tree, models, sources, bench, bench_top, arguments.jobs, arguments.timeout)
        log = os.path.join(work, "run.log")
        status, failures, passed, text = simulate(executable, list(plusargs), period, log, arguments.timeout)
        first = failures[0] if failures else None
        if first and first.rsplit(".", 1)[-1] == rule:
            verdict = f"caught at {first}"
            caught = status != 0
            if not caught:
                verdict += f", but the run ended with {status}"
        elif first:
            verdict, caught = f"{first} failed first", False
        elif passed and status == 0:
            verdict, caught = "the run passed", False
        else:
            verdict, caught = f"no assertion failed (exit {status}, first complaint: {first_complaint(text)})", False
        what = f"{bench_top} {' '.join(plusargs)}".strip()
        print(f"{name:<30} {what:<34} {verdict}")
        results.append((name, caught, log))

    missed = [(name, log) for name, caught, log in results if not caught]
    for name, log in missed:
        print(f"port_rule_breaks: {name} not caught as its rule; see {log}")
    print(f"{len(results) - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    main_guard("port_rule_breaks", main)
