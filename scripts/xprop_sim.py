# ---------------------------------------------------------------------------
# xprop_sim.py  top netlist with unknown tiles behind its clamps
# ---------------------------------------------------------------------------

import argparse
import os

from simulation import (GRADE_PERIODS, MEMORY_MODELS, ROOT, SimulationError, NETLIST_OPTIONS, grade_period, kit_models,
                        main_guard, period_plusarg, rtl_sources, run)

BENCH = os.path.join(ROOT, "tests/xprop_tb.sv")
STAND_IN = os.path.join(ROOT, "tests/cases/xprop_sim/tac_tile_unknown.sv")


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the top with every tile output unknown.")
    parser.add_argument("netlist", nargs="?", help="top netlist; the RTL when left out")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scripts/xprop_sim"))
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--replace", action="append", default=[], help="file that stands in for the RTL file defining the same modules")
    parser.add_argument("--memory", choices=MEMORY_MODELS, default="kit",
                        help="model of the log SRAM: the kit's, which ORs writes, or one that writes plainly")
    parser.add_argument("--period-ns", type=grade_period, default=GRADE_PERIODS[0],
                        help="clk period, that of a speed grade")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds")
    arguments = parser.parse_args()

    suffix = "" if arguments.memory == "kit" else "_" + arguments.memory
    work = os.path.join(arguments.work, ("netlist" if arguments.netlist else "rtl") + suffix)
    models = kit_models(work, arguments.memory)
    print(f"xprop_sim: log SRAM model {arguments.memory}, clk period {arguments.period_ns:.3f} ns", flush=True)
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            raise SimulationError(f"no netlist {arguments.netlist}")
        design = [arguments.netlist]
        options = NETLIST_OPTIONS.split()
    else:
        design = rtl_sources(exclude={"tac_tile.sv"}, replace=arguments.replace)
        options = []
    options.append(period_plusarg(arguments.period_ns))
    files = models + design + [STAND_IN, arguments.bench]
    return 0 if run("xprop_sim", work, files, "xprop_tb", options, "xprop_sim: pass",
                    arguments.timeout) else 1


if __name__ == "__main__":
    main_guard("xprop_sim", main)
