# ---------------------------------------------------------------------------
# slvt_share.py  share of SLVT cells in a netlist
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

from verilog_netlist import NetlistError, flatten, read_netlist

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# Taps, fill and decap do no logic, and would dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="SLVT cells over all logic cells of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module; default: the only one not instantiated")
    parser.add_argument("--limit", type=float, default=35.0, help="highest share in percent")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    top = arguments.top
    if top is None:
        used = {instance.cell for module in modules.values() for instance in module.instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise NetlistError(f"{len(roots)} top modules ({', '.join(roots)}); give --top")
        top = roots[0]
    instances, _ = flatten(modules, top)

    flavours = Counter()
    others = Counter()
    physical = 0
    for instance in instances:
        match = KIT_CELL.match(instance.cell)
        if not match:
            others[instance.cell] += 1
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            flavours[match.group(2)] += 1
    total = sum(flavours.values())
    if total == 0:
        raise NetlistError(f"{arguments.netlist}: no kit cell in {top}")

    share = 100.0 * flavours["SL"] / total
    print(f"slvt_share: {top}: {total} logic cells, RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}")
    print(f"slvt_share: left out {physical} tap, fill and decap cells and {sum(others.values())} others"
          + (f" ({', '.join(f'{count} {cell}' for cell, count in sorted(others.items()))})" if others else ""))
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > arguments.limit:
        print(f"slvt_share: {share:.2f}% of cells are SLVT, above {arguments.limit:g}%")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"slvt_share: error: {error}", file=sys.stderr)
        sys.exit(2)
