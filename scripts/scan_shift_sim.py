# ---------------------------------------------------------------------------
# scan_shift_sim.py  scan chains traced in a netlist and shifted
# ---------------------------------------------------------------------------

import argparse
import os
import re
from collections import defaultdict

from simulation import ROOT, SimulationError, NETLIST_OPTIONS, kit_models, main_guard, run
from verilog_netlist import CONSTANT, NetlistError, Nets, bit_text, flatten, read_netlist

BENCH = os.path.join(ROOT, "tests/scan_shift_tb.sv")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLAMP_NAME = re.compile(r"(^|\.)g_bit\[\d+\]\.u_and$")
CLAMP_CELL = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")

CLOCKS = ("clk", "tck", "pclk")
HIGH = ("scan_en", "test_mode", "rst_n", "trst_n", "presetn", "seg_rst_n", "tst_pwr_good")


class Level:
    """One flat netlist: its nets, their loads and its scan ports."""

    def __init__(self, path, top, tile=None, tile_chains=None):
        modules = read_netlist(path)
        if top is None:
            used = {instance.cell for module in modules.values() for instance in module.instances}
            roots = [name for name in modules if name not in used]
            if len(roots) != 1:
                raise NetlistError(f"{path}: {len(roots)} top modules; give --top")
            top = roots[0]
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        self.path = path
        self.module = modules[top]
        self.tile = tile
        self.tile_chains = tile_chains or {}
        instances, aliases = flatten(modules, top, leaves={tile} if tile else ())
        self.nets = Nets(aliases)
        self.loads = defaultdict(list)
        self.drives = {}
        for instance in instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(reversed(bits)):
                    if bit[0] == CONSTANT:
                        continue
                    name = pin if len(bits) == 1 and instance.cell != tile else f"{pin}[{position}]"
                    self.loads[self.nets.find(bit)].append((instance, name))
        for bit in self.module.port_bits("output"):
            self.loads[self.nets.find(bit)].append(("port", bit_text(bit)))

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            raise NetlistError(f"{instance.name}: pin {pin} is open")
        if bits[0][0] == CONSTANT:
            raise NetlistError(f"{instance.name}: pin {pin} is tied to {bit_text(bits[0])}")
        return self.nets.find(bits[0])

    def tile_output(self, instance, index):
        bits = instance.pins.get("scan_out")
        if not bits or len(bits) <= index:
            raise NetlistError(f"{instance.name}: scan_out[{index}] is open")
        bit = list(reversed(bits))[index]
        if bit[0] == CONSTANT:
            raise NetlistError(f"{instance.name}: scan_out[{index}] is tied")
        return self.nets.find(bit)

    def next_stops(self, net):
        """Scan inputs reached from a net through buffers and inverters, with the inversions on the way."""
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inversions = frontier.pop()
            for owner, pin in self.loads[current]:
                if owner == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions))
                    continue
                cell = owner.cell
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((owner, "SI", inversions))
                elif CLAMP_CELL.match(cell) and CLAMP_NAME.search(owner.name) and pin == "A":
                    found.append((owner, "A", inversions))
                elif cell == self.tile and pin.startswith("scan_in["):
                    found.append((owner, pin, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    following = self.net_of(owner, "Y")
                    if following not in seen:
                        seen.add(following)
                        frontier.append((following, inversions + bool(INVERTER.match(cell))))
        return found

    def trace(self, port, limit=100000):
        """Flops, inversions and end port of the chain that starts at a scan input."""
        net = self.nets.find(("scan_in", port))
        flops = 0
        inversions = 0
        members = []
        crossed_tile = False
        for _ in range(limit):
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = members[-1] if members else f"scan_in[{port}]"
                names = ", ".join(f"{stop[0] if stop[0] == 'port' else stop[0].name}/{stop[1]}" for stop in stops)
                raise NetlistError(f"chain {port}: after {where} {len(stops)} scan inputs are reached"
                                   + (f" ({names})" if names else ""))
            owner, pin, crossed = stops[0]
            inversions += crossed
            if owner == "port":
                return flops, inversions % 2, int(pin[len("scan_out["):-1]), crossed_tile
            if pin == "SI":
                flops += 1
                inversions += 1
                members.append(owner.name)
                net = self.net_of(owner, "QN")
            elif pin == "A":
                net = self.net_of(owner, "Y")
            else:
                index = int(pin[len("scan_in["):-1])
                if index not in self.tile_chains:
                    raise NetlistError(f"{owner.name}: the tile has no chain {index}")
                length, parity, end, _ = self.tile_chains[index]
                if end != index:
                    raise NetlistError(f"the tile's chain {index} ends at scan_out[{end}]")
                flops += length
                inversions += parity
                members.append(f"{owner.name} chain {index}")
                crossed_tile = True
                net = self.tile_output(owner, index)
        raise NetlistError(f"chain {port} does not end within {limit} steps")

    def chains(self):
        ports = sorted(index for name, index in self.module.port_bits("input") if name == "scan_in")
        if not ports:
            raise NetlistError(f"{self.path}: no scan_in port")
        result = {}
        for port in ports:
            length, parity, end, crossed_tile = self.trace(port)
            if end != port:
                raise NetlistError(f"chain from scan_in[{port}] ends at scan_out[{end}]")
            result[port] = (length, parity, end, crossed_tile)
        return result


def chain_file(path):
    """Flop counts of the chains that the flow reported."""
    counts = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain\s+(\d+)\s+clock\s+\S+\s+flops\s+(\d+)", line)
            if match:
                counts[int(match.group(1))] = int(match.group(2))
    if not counts:
        raise NetlistError(f"{path} lists no chain")
    return counts


def write_harness(path, module, chains, margin):
    lines = []
    ports = module.ports
    for port in ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"logic {width}{port};")
    for port in ports:
        if module.directions[port] != "input" or port == "scan_in":
            continue
        if port in CLOCKS:
            lines.append(f"assign {port} = shift_clock;")
        elif port in HIGH:
            lines.append(f"assign {port} = '1;")
        else:
            lines.append(f"assign {port} = '0;")
    lines.append(f"{module.name} dut (" + ", ".join(f".{port}({port})" for port in ports) + ");")
    order = sorted(chains)
    lines.append(f"localparam int CHAINS  = {len(order)};")
    lines.append(f"localparam int LONGEST = {max(chains[port][0] for port in order)};")
    lines.append(f"localparam int MARGIN  = {margin};")
    lines.append("int chain_port [CHAINS] = '{" + ", ".join(str(port) for port in order) + "};")
    lines.append("int chain_length [CHAINS] = '{" + ", ".join(str(chains[port][0]) for port in order) + "};")
    lines.append("bit chain_invert [CHAINS] = '{" + ", ".join(str(chains[port][1]) for port in order) + "};")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift patterns through them.")
    parser.add_argument("netlist", help="stitched netlist of the level")
    parser.add_argument("--top", help="its top module")
    parser.add_argument("--tile-netlist", help="stitched netlist of tac_tile, for the top")
    parser.add_argument("--chains", help="chain report of the flow, whose counts must agree")
    parser.add_argument("--tile-chains", help="the tile's chain report")
    parser.add_argument("--margin", type=int, default=64, help="bits checked at each chain's end")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scripts/scan_shift_sim"))
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds")
    arguments = parser.parse_args()

    tile_chains = None
    design = [arguments.netlist]
    if arguments.tile_netlist:
        tile = Level(arguments.tile_netlist, "tac_tile")
        tile_chains = tile.chains()
        summary("tac_tile", tile_chains)
        if arguments.tile_chains:
            compare(tile_chains, chain_file(arguments.tile_chains), "tac_tile")
        design.append(arguments.tile_netlist)
    level = Level(arguments.netlist, arguments.top, "tac_tile" if tile_chains else None, tile_chains)
    chains = level.chains()
    summary(level.module.name, chains)
    if arguments.chains:
        compare(chains, chain_file(arguments.chains), level.module.name)

    os.makedirs(arguments.work, exist_ok=True)
    write_harness(os.path.join(arguments.work, "scan_shift_dut.svh"), level.module, chains, arguments.margin)
    models = kit_models(arguments.work)
    options = NETLIST_OPTIONS.split() + [f"+incdir+{os.path.abspath(arguments.work)}"]
    return 0 if run("scan_shift_sim", arguments.work, models + design + [arguments.bench], "scan_shift_tb",
                    options, "scan_shift_sim: pass", arguments.timeout) else 1


def summary(name, chains):
    lengths = [chain[0] for chain in chains.values()]
    print(f"scan_shift_sim: {name}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")


def compare(traced, reported, name):
    """Every reported chain as long as traced; a chain that the report lacks must cross a tile."""
    for port, count in sorted(reported.items()):
        if port not in traced:
            raise NetlistError(f"{name}: the report's chain {port} is not in the netlist")
        if traced[port][0] != count:
            raise NetlistError(f"{name}: chain {port} holds {traced[port][0]} flops, the report {count}")
    for port, chain in sorted(traced.items()):
        if port not in reported and not chain[3]:
            raise NetlistError(f"{name}: chain {port} is not in the report")
    print(f"scan_shift_sim: {name}: {len(reported)} reported chains agree with the netlist")


if __name__ == "__main__":
    main_guard("scan_shift_sim", main, (NetlistError,))
