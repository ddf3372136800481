# ---------------------------------------------------------------------------
# r1_bench_breaks.py  revision 1 bench against wrong copies of its RTL
# ---------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import time

from port_rule_breaks import CELLS, OPTIONS, apply, command, first_complaint, memory_model, simulate
from simulation import ROOT, SimulationError, main_guard

ECO = os.path.join(ROOT, "eco/r1")
CASES = os.path.join(ROOT, "tests/cases/r1_bench")

# what a copy of the tree needs for the bench
TREE = ("rtl", "model", "tb", "design.json")

FIRST_FAILURE = re.compile(r"^(BENCH FAIL .*|.*Assertion failed in .*)$", re.M)


# ----------------------------------------------------------------- inputs
def eco_patches(folder):
    patches = {name: os.path.join(folder, f"{name}.patch") for name in ("model", "bench", "rtl")}
    missing = [path for path in patches.values() if not os.path.isfile(path)]
    if missing:
        raise SimulationError(f"missing {', '.join(missing)}")
    return patches


def wrong_versions(folder, only):
    paths = sorted(glob.glob(os.path.join(os.path.abspath(folder), "*.patch")))
    if only:
        paths = [path for path in paths if any(name in os.path.basename(path) for name in only)]
    if not paths:
        raise SimulationError(f"no patches in {folder}" + (f" matching {' '.join(only)}" if only else ""))
    found = []
    for path in paths:
        name = os.path.basename(path)[:-len(".patch")]
        if not re.fullmatch(r"\d+_\w+", name):
            raise SimulationError(f"{path}: name is not NN_<what>.patch")
        with open(path) as stream:
            header = stream.read().split("\n--- ", 1)[0]
        if not header.startswith("deliberate test bug"):
            raise SimulationError(f"{path}: the first line does not say 'deliberate test bug'")
        runs = [tuple(line.split()) for line in re.findall(r"^run:\s*(\S.*?)\s*$", header, re.M)]
        if not runs:
            raise SimulationError(f"{path}: no 'run: +test=...' line before the diff")
        found.append((name, path, runs))
    return found


def bench_of(tree):
    path = os.path.join(tree, "design.json")
    try:
        with open(path) as stream:
            config = json.load(stream)
        clocks = {clock["port"]: clock["period_ns"] for clock in config["clocks"]}
        bench = config["bench"]
        runs = [tuple(plusargs.split()) for plusargs in bench["plusargs"]]
        return config["files"] + bench["files"], bench["top"], runs, clocks["clk"]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise SimulationError(f"cannot read the design and bench from {path}: {error}")


# ----------------------------------------------------------------- steps
def copy_tree(work, patches):
    tree = os.path.join(work, "src")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(tree)
    for name in TREE:
        source = os.path.join(ROOT, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(tree, name))
        else:
            shutil.copy(source, tree)
    for index, patch in enumerate(patches):
        apply(patch, tree, os.path.join(work, f"patch{index}.log"))
    return tree


def build(work, tree, models, jobs, timeout):
    simulator = os.environ.get("SIMULATOR_VERILATE")
    if not simulator:
        raise SimulationError("SIMULATOR_VERILATE is not set; make passes the simulator's command")
    files, top, _, _ = bench_of(tree)
    files = [os.path.join(tree, path) for path in files]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise SimulationError(f"missing {', '.join(missing)}")
    objects = os.path.join(work, "obj")
    arguments = shlex.split(simulator) + OPTIONS + ["--Mdir", objects, "--top-module", top] + models + files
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


# A run passes on exit 0 with the pass line and no failure; a failure is the
# first failing check or assertion. Anything else cannot be judged.
def judge(executable, plusargs, period, log, timeout):
    status, failures, passed, text = simulate(executable, list(plusargs), period, log, timeout)
    failure = FIRST_FAILURE.search(text)
    if failure or failures:
        return False, failure.group(1).strip() if failure else f"Assertion failed in {failures[0]}"
    if passed and status == 0:
        return True, ""
    raise SimulationError(f"{' '.join(plusargs)} neither passed nor failed a check (exit {status}, "
                          f"first complaint: {first_complaint(text)}); see {log}")


def run_version(name, patches, runs, must_pass, work, models, arguments):
    started = time.monotonic()
    work = os.path.join(work, name)
    tree = copy_tree(work, patches)
    executable = build(work, tree, models, arguments.jobs, arguments.timeout)
    _, _, bench_runs, period = bench_of(tree)
    runs = runs or bench_runs
    message = ""
    for index, plusargs in enumerate(runs):
        log = os.path.join(work, f"run{index}.log")
        passed, failure = judge(executable, plusargs, period, log, arguments.timeout)
        what = " ".join(plusargs)
        print(f"{name:<28} {what:<44} {'passes' if passed else failure}", flush=True)
        if not passed:
            message = f"{what}: {failure}"
            break
    seconds = time.monotonic() - started
    caught = bool(message)
    verdict = ("passes" if not caught else "fails") + f" in {seconds:.1f} s"
    if caught == must_pass:
        verdict += ", expected to " + ("pass" if must_pass else "fail")
    return caught == must_pass, f"{name:<28} {verdict:<34} {message or '-'}"


# ----------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Run the revision 1 bench on release 1.2's RTL and on wrong "
                                                 "copies of the revision 1 RTL patch, which must fail, and on "
                                                 "that patch itself, which must pass.")
    parser.add_argument("--eco", default=ECO, help="folder of model.patch, bench.patch and rtl.patch")
    parser.add_argument("--cases", default=CASES, help="folder of NN_<what>.patch wrong copies of rtl.patch")
    parser.add_argument("--only", nargs="*", default=[], help="wrong copies whose names contain one of these")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/r1_bench"))
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each build and run")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    patches = eco_patches(arguments.eco)
    found = wrong_versions(arguments.cases, arguments.only)
    os.makedirs(arguments.work, exist_ok=True)
    cells = os.path.join(arguments.work, "cells.sv")
    with open(cells, "w") as stream:
        stream.write(CELLS)
    models = [cells, memory_model(arguments.work)]
    bench = [patches["model"], patches["bench"]]

    # release 1.2, the revision 1 patch, then the wrong copies
    versions = [("release_1.2", bench, [], False), ("revision_1", bench + [patches["rtl"]], [], True)]
    versions += [(name, bench + [path], runs, False) for name, path, runs in found]
    results = [run_version(name, version_patches, runs, must_pass, arguments.work, models, arguments)
               for name, version_patches, runs, must_pass in versions]

    print()
    for _, line in results:
        print(line)
    wrong = sum(1 for bad, _ in results if bad)
    print(f"{len(results) - wrong} as expected, {wrong} not")
    return 1 if wrong else 0


if __name__ == "__main__":
    main_guard("r1_bench_breaks", main)
