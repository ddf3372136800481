# ---------------------------------------------------------------------------
# simulation.py  kit models and simulator runs for the sign-off benches
# ---------------------------------------------------------------------------

import argparse
import glob
import os
import re
import shlex
import signal
import subprocess
import sys


class SimulationError(Exception):
    pass


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Options for a gate netlist, as the usual simulators spell them.
NETLIST_OPTIONS = os.environ.get("SIMULATOR_NETLIST_OPTIONS", "-nospecify")


def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise SimulationError("FLOW_HOME is not set")
    return home


# clk periods of the speed grades, the base grade first
GRADE_PERIODS = (0.889, 0.800)


def grade_period(text):
    """A clk period that is one of the speed grades', for argparse, which exits 2 on any other."""
    try:
        value = float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not a number")
    for period in GRADE_PERIODS:
        if abs(value - period) < 1e-6:
            return period
    raise argparse.ArgumentTypeError(f"{text} ns is not the clk period of a speed grade "
                                     f"({', '.join(f'{period:.3f}' for period in GRADE_PERIODS)})")


def period_plusarg(period):
    """The benches read the clk period from this plusarg."""
    return f"+period_ns={period:.3f}"


# Models of the log SRAM: the kit's, which ORs each written word into the old
# one, and the project's, which writes plainly as the sign-off bench's does.
MEMORY_MODELS = ("kit", "write")


def memory_model(name):
    if name == "kit":
        return os.path.join(flow_home(), "platforms/asap7/verilog/fakeram_256x64.v")
    if name == "write":
        return os.path.join(ROOT, "tests/models/fakeram_256x64_write.v")
    raise SimulationError(f"unknown memory model {name}; one of {', '.join(MEMORY_MODELS)}")


def kit_models(work, memory="kit"):
    """The kit's cell models, with LVT and SLVT copies written into work, and the named SRAM model."""
    folder = os.path.join(flow_home(), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        raise SimulationError(f"{folder} holds {len(sources)} RVT model files, 5 expected")
    physical = os.path.join(folder, "empty.v")
    memory = memory_model(memory)
    for path in (physical, memory):
        if not os.path.isfile(path):
            raise SimulationError(f"no model file {path}")

    # Flop and latch outputs get 10 ps, more than any clock tree, which has
    # none, so that a zero-delay run has no race between flops. The LVT and
    # SLVT cells behave as the RVT ones; their copies rename the modules and
    # leave out the primitives, which the RVT files define once.
    copies = []
    os.makedirs(os.path.join(work, "models"), exist_ok=True)
    for source in sources:
        with open(source) as stream:
            text = stream.read()
        text = re.sub(r"^(\s*)buf \((QN?, int_fwire_IQN?)\);", r"\1buf #(0.01) (\2);", text, flags=re.M)
        for flavour in ("R", "L", "SL"):
            target = os.path.join(work, "models", os.path.basename(source).replace("_RVT_", f"_{flavour}VT_"))
            if flavour != "R":
                text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
            with open(target, "w") as stream:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            copies.append(target)
    return copies + [physical, memory]


def modules_in(path):
    with open(path) as stream:
        return set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))


def rtl_sources(exclude=(), replace=()):
    """The RTL files, less those named in exclude and those whose modules a file in replace defines."""
    listing = os.path.join(ROOT, "build/flow/sources.f")
    if os.path.isfile(listing):
        with open(listing) as stream:
            files = [os.path.join(ROOT, line.strip()) for line in stream if line.strip()]
    else:
        files = sorted(glob.glob(os.path.join(ROOT, "rtl/*.sv")))
    missing = [path for path in files + list(replace) if not os.path.isfile(path)]
    if not files or missing:
        raise SimulationError(f"RTL files missing: {missing or 'rtl/*.sv'}")
    replaced = set()
    for path in replace:
        replaced |= modules_in(path)
    kept = [path for path in files if os.path.basename(path) not in exclude and not modules_in(path) & replaced]
    if len(kept) + len(replace) != len(files) - sum(os.path.basename(path) in exclude for path in files) or \
            any(not modules_in(path) for path in replace):
        raise SimulationError(f"each of {', '.join(replace)} must stand in for one RTL file")
    return kept + list(replace)


def run(name, work, files, top, options=(), pass_line=None, timeout=1800):
    """Compile and run one bench; only exit 0 with the pass line passes."""
    command = os.environ.get("SIMULATOR")
    if not command:
        raise SimulationError("SIMULATOR is not set; make passes the simulator's command")
    work = os.path.abspath(work)
    for path in files:
        if not os.path.isfile(path):
            raise SimulationError(f"no file {path}")
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, f"{name}.f")
    with open(listing, "w") as stream:
        stream.write("\n".join(list(options) + ["-top", top] + [os.path.abspath(path) for path in files]) + "\n")
    log = os.path.join(work, f"{name}.log")
    arguments = shlex.split(command) + ["-f", listing]
    print(f"{name}: {' '.join(arguments)} > {log}", flush=True)
    # The run gets a process group of its own, so that a time-out ends its children too.
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(arguments, stdout=stream, stderr=subprocess.STDOUT, cwd=work,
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
        text = stream.read()
    complaints = [line for line in text.splitlines() if re.search(r"\b(error|fatal|fail)", line, re.I)]
    for line in complaints[:30]:
        print(line)
    if len(complaints) > 30:
        print(f"{name}: and {len(complaints) - 30} more lines of errors")
    passed = status == 0 and pass_line is not None and re.search(rf"^{re.escape(pass_line)}\s*$", text, re.M)
    if status != 0:
        print(f"{name}: the simulator ended with {status}; see {log}")
    elif not passed:
        print(f"{name}: the bench did not print '{pass_line}'; see {log}")
    else:
        print(pass_line)
    return bool(passed)


def main_guard(name, main, errors=()):
    try:
        sys.exit(main())
    except (SimulationError, *errors) as error:
        print(f"{name}: error: {error}", file=sys.stderr)
        sys.exit(2)
