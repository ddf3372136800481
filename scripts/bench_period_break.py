# ---------------------------------------------------------------------------
# bench_period_break.py  sign-off bench on a clk period of no grade
# ---------------------------------------------------------------------------

import argparse
import os
import re
import time

from port_rule_breaks import CELLS, build, design, first_complaint, memory_model, simulate
from simulation import ROOT, SimulationError, main_guard

# clk periods to run: one between the grades, which must fail, and the grades
PERIODS = ((0.850, False), (0.800, True), (0.889, True))

BENCH_FILE = "tb/tomur_tac_tb.sv"
BENCH_LINE = re.compile(r"^(BENCH (PASS|FAIL)|FIGURE |\[\w+\] )")


# A run that must pass ends with the pass line, fails nothing and names the
# clk period it ran at. A run that must fail names +period_ns in its first
# failure, and the bench prints nothing after it. Anything else cannot be
# judged.
def judge(text, status, failures, passed, period, must_pass):
    lines = [line.strip() for line in text.splitlines() if BENCH_LINE.match(line.strip())]
    failed = [index for index, line in enumerate(lines) if line.startswith("BENCH FAIL")]
    if must_pass:
        if failed or failures:
            return False, lines[failed[0]] if failed else f"Assertion failed in {failures[0]}"
        if not (passed and status == 0 and lines and lines[-1] == "BENCH PASS"):
            return None, f"exit {status}, first complaint: {first_complaint(text)}"
        applied = re.search(r"\bclk (\d+\.\d+) ns\b", text)
        if not applied or abs(float(applied.group(1)) - period) > 0.0005:
            return False, "BENCH PASS, with clk at " + (f"{applied.group(1)} ns" if applied else "no stated period")
        return True, f"BENCH PASS, with clk at {applied.group(1)} ns"
    if passed:
        return False, "BENCH PASS"
    if not failed:
        return None, f"exit {status}, first complaint: {first_complaint(text)}"
    first = lines[failed[0]]
    if "period_ns" not in first:
        return False, f"{first}, which does not name +period_ns"
    if failed[0] != len(lines) - 1:
        return False, f"{first}, then the bench went on: {lines[-1]}"
    return True, first


def main():
    parser = argparse.ArgumentParser(description="Build the sign-off bench and run one short test at a clk "
                                                 "period between the speed grades, which must fail, and at "
                                                 "each grade's period, which must pass.")
    parser.add_argument("--bench", help=f"file that stands in for {BENCH_FILE}")
    parser.add_argument("--test", default="+test=workload", help="plusargs of the run")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/bench_period"))
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for the build and each run")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)

    sources, bench, top, _ = design()
    if arguments.bench:
        if BENCH_FILE not in bench:
            raise SimulationError(f"the design's bench has no {BENCH_FILE}")
        if not os.path.isfile(arguments.bench):
            raise SimulationError(f"no bench file {arguments.bench}")
        bench = [os.path.abspath(arguments.bench) if path == BENCH_FILE else path for path in bench]

    # build
    started = time.monotonic()
    os.makedirs(work, exist_ok=True)
    cells = os.path.join(work, "cells.sv")
    with open(cells, "w") as stream:
        stream.write(CELLS)
    models = [cells, memory_model(work)]
    executable = build(work, ROOT, models, sources, bench, top, arguments.jobs, arguments.timeout)
    print(f"bench_period_break: bench built in {time.monotonic() - started:.1f} s", flush=True)

    # runs
    wrong = 0
    for period, must_pass in PERIODS:
        log = os.path.join(work, f"run_{period:.3f}.log")
        status, failures, passed, text = simulate(executable, arguments.test.split(), period, log,
                                                  arguments.timeout)
        behaved, seen = judge(text, status, failures, passed, period, must_pass)
        if behaved is None:
            raise SimulationError(f"+period_ns={period:.3f} neither passed nor failed ({seen}); see {log}")
        expected = "pass" if must_pass else "fail"
        verdict = "as expected" if behaved else f"expected to {expected}"
        print(f"+period_ns={period:.3f}  {verdict:<18} {seen}", flush=True)
        wrong += not behaved

    print(f"{len(PERIODS) - wrong} as expected, {wrong} not")
    return 1 if wrong else 0


if __name__ == "__main__":
    main_guard("bench_period_break", main)
