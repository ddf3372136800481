# ---------------------------------------------------------------------------
# reset_known_sim.py  control outputs of the top known after reset
# ---------------------------------------------------------------------------

import argparse
import os

from simulation import (GRADE_PERIODS, MEMORY_MODELS, ROOT, SimulationError, NETLIST_OPTIONS, grade_period, kit_models,
                        main_guard, period_plusarg, rtl_sources, run)

BENCH = os.path.join(ROOT, "tests/reset_known_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset of the top, as RTL and as a netlist.")
    parser.add_argument("netlist", nargs="?", help="top netlist, run after the RTL")
    parser.add_argument("--tile-netlist", help="netlist of tac_tile, when the top netlist has none")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scripts/reset_known_sim"))
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--replace", action="append", default=[], help="file that stands in for the RTL file defining the same modules")
    parser.add_argument("--memory", choices=MEMORY_MODELS, default="kit",
                        help="model of the log SRAM: the kit's, which ORs writes, or one that writes plainly")
    parser.add_argument("--period-ns", type=grade_period, default=GRADE_PERIODS[0],
                        help="clk period, that of a speed grade")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each run")
    arguments = parser.parse_args()

    suffix = "" if arguments.memory == "kit" else "_" + arguments.memory
    models = kit_models(arguments.work, arguments.memory)
    print(f"reset_known_sim: log SRAM model {arguments.memory}, clk period {arguments.period_ns:.3f} ns",
          flush=True)
    plusarg = period_plusarg(arguments.period_ns)
    runs = [("rtl", rtl_sources(replace=arguments.replace), [plusarg])]
    if arguments.netlist:
        design = [arguments.netlist] + ([arguments.tile_netlist] if arguments.tile_netlist else [])
        for path in design:
            if not os.path.isfile(path):
                raise SimulationError(f"no netlist {path}")
        runs.append(("netlist", design, NETLIST_OPTIONS.split() + [plusarg]))

    failed = []
    for name, design, options in runs:
        work = os.path.join(arguments.work, name + suffix)
        if not run("reset_known_sim", work, models + design + [arguments.bench], "reset_known_tb", options,
                   "reset_known_sim: pass", arguments.timeout):
            failed.append(name)
    print(f"reset_known_sim: {len(runs) - len(failed)} of {len(runs)} runs passed"
          + (f"; failed: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    main_guard("reset_known_sim", main)
