# ---------------------------------------------------------------------------
# eco_plan.py  taps, spares and checks of a metal-only change
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import itertools
import json
import os
import re
import sys

from netlist_logic import MASK, Netlist, NetlistError, Simulation, kit_liberty, read_liberty

# Exit status: 0 done, 1 the change or its result is wrong, 2 cannot run.


class PlanError(Exception):
    pass


# ----------------------------------------------------------------- inputs
def load_cells(tile_liberty):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    return read_liberty(kit_liberty(flow_home) + [tile_liberty])


def placements(def_path):
    """Lower left corner of each placed instance, in database units."""
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise PlanError(f"{def_path}: no placed components")
    return places


def instance_of(netlist, register):
    for name in netlist.instances:
        if name == register or re.sub(r"\$_\w+_$", "", name) == register:
            return name
    raise PlanError(f"{netlist.path}: no instance holds {register}")


# ----------------------------------------------------------------- functions
class Designs:
    """The frozen layout's netlist and the changed design's, simulated on
    the same patterns."""

    def __init__(self, plan, frozen, changed, cells, salt=""):
        held = plan.get("held", {})
        weights = plan.get("weights", {})
        self.frozen = frozen
        self.changed = changed
        self.old = Simulation(frozen, held=held, weights=weights, salt=salt)
        self.new = Simulation(changed, held=held, weights=weights, salt=salt)
        self.old_registers = {register: name for name, register in self.old.registers.items()}
        self.new_registers = {register: name for name, register in self.new.registers.items()}

    def environment(self):
        old, new = self.old, self.new

        def port(name):
            return old.cut_value(name)

        def register(name):
            return old.cut_value(name)

        def pin(instance, name):
            cell, pins = self.frozen.instances[instance]
            return old.value(pins[name])

        def before(name):
            return old.next_state(self.old_registers[name])

        def after(name):
            return new.next_state(self.new_registers[name])

        def delta(name):
            return before(name) ^ after(name)

        def address(value):
            result = MASK
            for bit in range(12):
                level = port(f"apb_paddr[{bit}]")
                result &= level if (value >> bit) & 1 else ~level & MASK
            return result

        return {"P": port, "R": register, "PIN": pin, "OLD": before, "NEW": after, "DELTA": delta,
                "ADDRESS": address, "MASK": MASK}

    def evaluate(self, expression):
        return eval(expression, {"__builtins__": {}}, self.environment()) & MASK


def changed_registers(designs, renamed):
    """Registers whose next state differs, and those that only the changed design has."""
    changed = set()
    for register, name in designs.new_registers.items():
        cell = designs.changed.instances[name][0]
        if designs.changed.cells[cell]["state"] != "flop":
            continue
        if register not in designs.old_registers:
            changed.add(register)
            continue
        if designs.old.next_state(designs.old_registers[register]) != designs.new.next_state(name):
            changed.add(register)
    return changed


# ----------------------------------------------------------------- taps
def group_origin(places, prefix, group):
    found = [place for name, place in places.items() if name.startswith(f"{prefix}{group}_")]
    if not found:
        raise PlanError(f"no spare group {group}")
    return (min(x for x, y in found), min(y for x, y in found))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def candidate_nets(designs, value, excluded):
    nets = []
    for net, signature in designs.old.values.items():
        if signature != value or net in excluded or net not in designs.frozen.drivers:
            continue
        nets.append(net)
    return nets


def nearest(nets, designs, places, target):
    def reach(net):
        driver = designs.frozen.drivers[net][0]
        return distance(places.get(driver, (1 << 40, 1 << 40)), target)
    return min(nets, key=lambda net: (reach(net), net))


def cone(netlist, roots, depth):
    nets = set()
    stack = [(net, depth) for net in roots]
    while stack:
        net, left = stack.pop()
        if net in nets or left < 0:
            continue
        nets.add(net)
        driver = netlist.drivers.get(net)
        if not driver:
            continue
        cell, pins = netlist.instances[driver[0]]
        info = netlist.cells[cell]
        if info["state"] or not all(info["outputs"].values()):
            continue
        for pin in info["inputs"]:
            if pins.get(pin):
                stack.append((pins[pin], left - 1))
    return nets


def resolve(plan, designs, places, prefix):
    frozen = designs.frozen
    excluded = set(frozen.inputs) | {net for net in designs.old.values if net.startswith(prefix)}
    excluded |= {net for net in designs.old.values if "clk" in net or "tck" in net or net.startswith("1'b")}
    users = {}
    for gate in plan["gates"]:
        for signal in gate["pins"].values():
            users.setdefault(signal.split(".")[0], []).append(gate["group"])
    taps, report = {}, []
    for name, tap in plan["taps"].items():
        target = group_origin(places, prefix, users.get(name, ["apb"])[0])
        if "port" in tap:
            if tap["port"] not in frozen.inputs:
                raise PlanError(f"tap {name}: no input port {tap['port']}")
            taps[name] = tap["port"]
            report.append(f"{name}: port {tap['port']}")
        elif "pin" in tap:
            instance, pin = tap["pin"].rsplit("/", 1)
            cell, pins = frozen.instances[instance_of(frozen, instance)]
            taps[name] = pins[pin]
            report.append(f"{name}: {pins[pin]}, now on {tap['pin']}")
        elif "and_with" in tap:
            value = designs.evaluate(tap["equal"])
            other = taps.get(tap["and_with"])
            if other is None or isinstance(other, tuple):
                raise PlanError(f"tap {name}: '{tap['and_with']}' is not a net resolved before it")
            base = designs.old.value(other)
            nets = [net for net, signature in designs.old.values.items()
                    if net not in excluded and net in frozen.drivers and base & signature == value]
            if not nets or value == 0:
                raise PlanError(f"tap {name}: no net that ANDs with {other} to '{tap['equal']}'")
            taps[name] = nearest(nets, designs, places, target)
            report.append(f"{name}: {taps[name]} of {len(nets)} nets that AND with {other}, ones {bin(value).count('1')}")
        elif "equal" in tap:
            value = designs.evaluate(tap["equal"])
            if value in (0, MASK):
                raise PlanError(f"tap {name}: '{tap['equal']}' is constant on every pattern")
            nets = candidate_nets(designs, value, excluded)
            if not nets:
                raise PlanError(f"tap {name}: no net equals '{tap['equal']}'")
            taps[name] = nearest(nets, designs, places, target)
            report.append(f"{name}: {taps[name]} of {len(nets)} equal nets, ones {bin(value).count('1')}")
        elif "and_pair" in tap:
            value = designs.evaluate(tap["and_pair"])
            if value == 0:
                raise PlanError(f"tap {name}: '{tap['and_pair']}' is never 1")
            roots = []
            for instance, (cell, pins) in frozen.instances.items():
                register = re.sub(r"\$_\w+_$", "", instance)
                if fnmatch.fnmatchcase(register, tap["cone_of"]) and "D" in pins:
                    roots.append(pins["D"])
            nets = [net for net in cone(frozen, roots, 6) - excluded
                    if net in frozen.drivers and designs.old.values[net] & value == value]
            pairs = [(a, b) for a, b in itertools.combinations(sorted(nets), 2)
                     if designs.old.values[a] & designs.old.values[b] == value]
            if not pairs:
                raise PlanError(f"tap {name}: no two nets of the cone AND to '{tap['and_pair']}'")
            best = min(pairs, key=lambda pair: (sum(distance(places.get(frozen.drivers[net][0], (0, 0)), target)
                                                    for net in pair), pair))
            taps[f"{name}.0"], taps[f"{name}.1"] = best
            report.append(f"{name}: {best[0]} and {best[1]}, of {len(pairs)} pairs, ones {bin(value).count('1')}")
        elif "spare_output" in tap:
            gate, pin = tap["spare_output"].split("/")
            taps[name] = ("output", gate, pin)
            report.append(f"{name}: {tap['spare_output']}")
        else:
            raise PlanError(f"tap {name}: no known kind")
    return taps, report


# ----------------------------------------------------------------- output
def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, plan, taps, prefix, frozen):
    gates = {gate["name"]: gate for gate in plan["gates"]}
    lines = ["# written by scripts/eco_plan.py from " + plan["source"], ""]

    def signal(name, group):
        if name == "HIGH":
            return ["net", f"{prefix}{group}_high"]
        if name == "LOW":
            return ["net", f"{prefix}{group}_low"]
        if name in gates:
            return ["gate", name]
        tap = taps.get(name)
        if tap is None:
            raise PlanError(f"signal {name} is neither a tap nor a gate")
        if isinstance(tap, tuple):
            return ["pin", tap[1], tap[2]]
        return ["net", tap]

    lines.append("set eco_gates {")
    for gate in plan["gates"]:
        pins = " ".join(f"{pin} {tcl_word(' '.join(signal(name, gate['group'])))}"
                        for pin, name in gate["pins"].items())
        lines.append(f"    {{{gate['name']} {gate['group']} {gate['kind']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for pin, name in plan["reconnect"].items():
        instance, pin_name = pin.rsplit("/", 1)
        instance = instance_of(frozen, instance)
        lines.append(f"    {{{tcl_word(instance)} {pin_name} {tcl_word(' '.join(signal(name, '')))}}}")
    lines.append("}")
    lines.append(f"set eco_registers {{{' '.join(f'{spare} {tcl_word(register)}' for spare, register in plan['registers'].items())}}}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------- commands
def command_resolve(arguments, plan, cells):
    frozen = Netlist(arguments.frozen, cells, arguments.top)
    changed = Netlist(arguments.changed, cells, arguments.top)
    designs = Designs(plan, frozen, changed, cells)
    found = changed_registers(designs, plan["registers"])
    expected = set(plan["changed"])
    if found != expected:
        raise PlanError(f"the changed design differs in {sorted(found)}, the plan changes {sorted(expected)}")
    print(f"eco_plan: the changed design differs in {len(found)} registers, as the plan says: {', '.join(sorted(found))}")
    places = placements(arguments.frozen_def)
    taps, report = resolve(plan, designs, places, arguments.prefix)
    for line in report:
        print(f"eco_plan: tap {line}")
    write_tcl(arguments.output, plan, taps, arguments.prefix, frozen)
    print(f"eco_plan: {len(plan['gates'])} gates and {len(plan['reconnect'])} reconnected pins written to {arguments.output}")
    return 0


def command_verify(arguments, plan, cells):
    """Every register's next state and every output of the changed layout
    against the changed design, on three pattern sets."""
    result = Netlist(arguments.result, cells, arguments.top)
    changed = Netlist(arguments.changed, cells, arguments.top)
    failures = []
    checked = 0
    for salt, weights in (("even", None), ("apb", plan.get("weights")), ("other", None)):
        held = plan.get("held", {})
        left = Simulation(result, held=held, weights=weights, rename=plan["registers"], salt=salt)
        right = Simulation(changed, held=held, weights=weights, salt=salt)
        left_registers = {register: name for name, register in left.registers.items()}
        for name, register in right.registers.items():
            if changed.cells[changed.instances[name][0]]["state"] != "flop":
                continue
            if register not in left_registers:
                failures.append(f"{register} is missing from the layout")
                continue
            checked += 1
            if left.next_state(left_registers[register]) != right.next_state(name):
                failures.append(f"{register} takes another next state ({salt} patterns)")
        for port in changed.outputs:
            if port.startswith("scan_out"):
                continue
            if left.value(port) != right.value(port):
                failures.append(f"output {port} differs ({salt} patterns)")
    for line in sorted(set(failures))[:20]:
        print(f"eco_plan: FAIL {line}")
    if failures:
        print(f"eco_plan: {len(set(failures))} differences between the layout and the changed design")
        return 1
    print(f"eco_plan: {checked} register checks and the outputs agree on three pattern sets")
    return 0


def command_rename(arguments, plan, cells):
    """The netlist with each used spare register named as the changed
    design names it, for a proof that pairs registers by name."""
    changed = Netlist(arguments.changed, cells, arguments.top)
    with open(arguments.result) as stream:
        text = stream.read()
    for spare, register in plan["registers"].items():
        target = instance_of(changed, register)
        text, count = re.subn(rf"(\s){re.escape(spare)}(\s+\()", rf"\1\\{target} \2", text)
        if count != 1:
            raise PlanError(f"{arguments.result}: instance {spare} found {count} times")
        print(f"eco_plan: {spare} named {target}", file=sys.stderr)
    with open(arguments.output, "w") as stream:
        stream.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Resolve a metal-only change onto spare cells, or check its result.")
    parser.add_argument("mode", choices=["resolve", "verify", "rename"])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--tile-liberty", required=True)
    parser.add_argument("--top", default="tomur_tac")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--frozen", help="the frozen layout's netlist")
    parser.add_argument("--frozen-def", help="the frozen layout's DEF")
    parser.add_argument("--output", help="Tcl file of the resolved change")
    parser.add_argument("--result", help="the changed layout's netlist")
    arguments = parser.parse_args()
    try:
        with open(arguments.plan) as stream:
            plan = json.load(stream)
        plan["source"] = arguments.plan
        cells = load_cells(arguments.tile_liberty)
        if arguments.mode == "resolve":
            for option in ("frozen", "frozen_def", "output"):
                if not getattr(arguments, option):
                    raise PlanError(f"resolve needs --{option.replace('_', '-')}")
            return command_resolve(arguments, plan, cells)
        if not arguments.result:
            raise PlanError(f"{arguments.mode} needs --result")
        if arguments.mode == "rename":
            if not arguments.output:
                raise PlanError("rename needs --output")
            return command_rename(arguments, plan, cells)
        return command_verify(arguments, plan, cells)
    except PlanError as error:
        print(f"eco_plan: FAIL {error}")
        return 1
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"eco_plan: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
