# ---------------------------------------------------------------------------
# clamp_count.py  tile outputs that reach the top unclamped
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

from verilog_netlist import NetlistError, Nets, CONSTANT, bit_text, connected_bits, flatten, pin_directions, read_netlist

CLAMP_NAME = re.compile(r"(^|\.)g_bit\[\d+\]\.u_and$")
CLAMP_CELL = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Count tile output pins whose net has a load other than one clamp input.")
    parser.add_argument("netlist", help="top netlist, tiles as instances")
    parser.add_argument("--top", default="tomur_tac")
    parser.add_argument("--tile", default="tac_tile")
    parser.add_argument("--tile-view", help="LEF or Verilog netlist that gives the tile's pin directions")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances expected")
    parser.add_argument("--show", type=int, default=20, help="offenders listed")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"{arguments.netlist}: no module {arguments.top}")
    if arguments.tile in modules:
        pins = {bit: direction for bit, direction in
                ((bit, modules[arguments.tile].directions[bit[0]]) for bit in modules[arguments.tile].port_bits())}
    elif arguments.tile_view:
        pins = pin_directions(arguments.tile_view, arguments.tile)
    else:
        raise NetlistError(f"{arguments.tile} is not defined in the netlist; give --tile-view")
    outputs = {bit for bit, direction in pins.items() if direction == "output"}
    if not outputs:
        raise NetlistError(f"{arguments.tile} has no output pin")

    instances, aliases = flatten(modules, arguments.top, leaves={arguments.tile})
    nets = Nets(aliases)
    top = modules[arguments.top]

    # every connection on each net
    members = defaultdict(list)
    for port in top.port_bits():
        members[nets.find(port)].append(("port", bit_text(port), top.directions[port[0]]))
    tiles = []
    for instance in instances:
        if instance.cell == arguments.tile:
            tiles.append(instance)
            pairs = connected_bits(instance, pins)
        else:
            pairs = []
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    pairs.append(((str(pin), None), bits[0]))
                else:
                    pairs += [((str(pin), position), bit) for position, bit in enumerate(reversed(bits))]
        for (pin, index), bit in pairs:
            if bit[0] == CONSTANT:
                continue
            members[nets.find(bit)].append((instance, pin if index is None else f"{pin}[{index}]", None))

    if len(tiles) != arguments.tiles:
        raise NetlistError(f"{len(tiles)} instances of {arguments.tile}, expected {arguments.tiles}")

    checked = 0
    offenders = []
    for tile in sorted(tiles, key=lambda instance: instance.name):
        for (pin, index), bit in connected_bits(tile, pins):
            if (pin, index) not in outputs:
                continue
            checked += 1
            pin_name = pin if index is None else f"{pin}[{index}]"
            if bit[0] == CONSTANT:
                offenders.append(f"{tile.name}/{pin_name} is tied to {bit_text(bit)}")
                continue
            clamps = []
            others = []
            for owner, where, _ in members[nets.find(bit)]:
                if owner is tile and where == pin_name:
                    continue
                if owner == "port":
                    others.append(f"port {where}")
                elif owner.cell != arguments.tile and CLAMP_NAME.search(owner.name) and \
                        CLAMP_CELL.match(owner.cell) and where == "A":
                    clamps.append(owner.name)
                else:
                    others.append(f"{owner.name}/{where} ({owner.cell})")
            if others or len(clamps) > 1:
                loads = others + ([f"{len(clamps)} clamps"] if len(clamps) > 1 else [])
                offenders.append(f"{tile.name}/{pin_name} reaches {', '.join(loads)}")

    print(f"clamp_count: {checked} output bits of {len(tiles)} tiles in {arguments.netlist}")
    if checked != len(outputs) * len(tiles):
        print(f"clamp_count: note: {len(outputs) * len(tiles) - checked} tile output bits are left open")
    for line in offenders[:arguments.show]:
        print(f"clamp_count: {line}")
    if len(offenders) > arguments.show:
        print(f"clamp_count: and {len(offenders) - arguments.show} more")
    print(f"FIGURE unclamped_tile_outputs {len(offenders)}")
    return 1 if offenders else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"clamp_count: error: {error}", file=sys.stderr)
        sys.exit(2)
