# ---------------------------------------------------------------------------
# def_changes.py  masks and wires that a metal-only change touches
# ---------------------------------------------------------------------------

import argparse
import re
import sys

# Exit status: 0 written, 1 a cell differs between the layouts, 2 cannot run.


class DefError(Exception):
    pass


def sections(path):
    """Components as {name: line} and nets as {name: text} of one DEF."""
    components, nets, specials = {}, {}, {}
    current = None
    entry = None
    with open(path) as stream:
        for line in stream:
            head = line.split()
            if not head:
                continue
            if head[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and current is None:
                current = {"COMPONENTS": components, "NETS": nets, "SPECIALNETS": specials}[head[0]]
                continue
            if head[0] == "END" and len(head) > 1 and head[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                current = None
                continue
            if current is None:
                continue
            if head[0] == "-":
                entry = head[1]
                current[entry] = line
            elif entry is not None:
                current[entry] += line
    if not components or not nets:
        raise DefError(f"{path}: no COMPONENTS or NETS section")
    return components, nets, specials


def wiring(text):
    """The routed part of a net: every ROUTED/NEW segment, with its layer."""
    body = text.split("+ ROUTED", 1)
    return "ROUTED" + body[1] if len(body) > 1 else ""


def layers_of(text, via_layers):
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
    for via in re.findall(r"\)\s+(\w+)(?=\s|$)", text):
        layers |= via_layers.get(via, set())
    for via in re.findall(r"\s(\w*VIA\w*|V\d\w*)\s", text):
        layers |= via_layers.get(via, set())
    return layers


def via_table(lef_paths, def_path):
    """Cut layers of each via that the LEF files or the DEF define."""
    table = {}
    texts = []
    for path in lef_paths:
        with open(path) as stream:
            texts.append(stream.read())
    with open(def_path) as stream:
        texts.append(stream.read().split("COMPONENTS", 1)[0])
    for text in texts:
        for pattern in (r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", r"^\s*-\s+(\S+)([^;]*);"):
            for match in re.finditer(pattern, text, re.M | re.S):
                cuts = set(re.findall(r"\b(V\d)\b", match.group(2)))
                if cuts:
                    table.setdefault(match.group(1), cuts)
    return table


def places(components):
    found = {}
    for name, line in components.items():
        match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            found[name] = (int(match.group(1)), int(match.group(2)))
    return found


def members(text):
    return [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])
            if cell != "PIN"]


def reach(cells, nets, start_nets, spare_prefix, dbu):
    """For each spare that a changed net reaches, the distance to the
    nearest other cell on each of its nets, and the greatest of them."""
    where = {name.replace("\\", ""): place for name, place in places(cells).items()}
    spares = {}
    for name, text in nets.items():
        if start_nets.get(name, "").split("+", 1)[0] == text.split("+", 1)[0]:
            continue
        cells_on = members(text)
        for cell, pin in cells_on:
            if not cell.startswith(spare_prefix) or "_tie" in cell:
                continue
            others = [where[other] for other, _ in cells_on if not other.startswith(spare_prefix) and other in where]
            if not others or cell not in where:
                continue
            nearest = min(abs(x - where[cell][0]) + abs(y - where[cell][1]) for x, y in others)
            spares.setdefault(cell, []).append((name, nearest / dbu))
    return spares


def main():
    parser = argparse.ArgumentParser(description="Compare a changed layout's DEF with its start.")
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF, for the vias' cut layers")
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--spare-prefix", default="spare_")
    arguments = parser.parse_args()
    try:
        start_cells, start_nets, start_specials = sections(arguments.start)
        cells, nets, specials = sections(arguments.changed)
        vias = via_table(arguments.lef, arguments.changed)
    except (OSError, DefError) as error:
        print(f"def_changes: cannot run: {error}")
        return 2

    status = 0
    changed_cells = [name for name in set(start_cells) | set(cells) if start_cells.get(name) != cells.get(name)]
    for name in sorted(changed_cells)[:10]:
        print(f"def_changes: FAIL cell {name} differs")
    if changed_cells:
        status = 1
    if start_specials != specials:
        print("def_changes: FAIL the supply wiring differs")
        status = 1

    rerouted = [name for name in set(start_nets) | set(nets)
                if wiring(start_nets.get(name, "")) != wiring(nets.get(name, ""))]
    layers = set()
    for name in rerouted:
        layers |= layers_of(wiring(start_nets.get(name, "")), vias)
        layers |= layers_of(wiring(nets.get(name, "")), vias)
    new = [name for name in nets if name not in start_nets]

    def order(layer):
        return (int(layer[1:]), layer[0] == "V")

    print(f"def_changes: {len(changed_cells)} cells differ, supply wiring "
          f"{'unchanged' if start_specials == specials else 'changed'}")
    print(f"def_changes: {len(rerouted)} nets routed differently, {len(new)} of them new")
    print(f"def_changes: layers changed {' '.join(sorted(layers, key=order))}")
    print(f"FIGURE nets_rerouted {len(rerouted)}")
    for cell, items in sorted(reach(cells, nets, start_nets, arguments.spare_prefix, arguments.dbu).items()):
        far = max(distance for _, distance in items)
        print(f"def_changes: {cell} joins logic at {far:.1f} um at most: " +
              ", ".join(f"{net} {distance:.1f}" for net, distance in sorted(items)))
    return status


if __name__ == "__main__":
    sys.exit(main())
