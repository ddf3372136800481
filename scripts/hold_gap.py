# ---------------------------------------------------------------------------
# hold_gap.py  the flow's FF hold of input-port paths beside sign-off's
# ---------------------------------------------------------------------------
#
# Reads the flow's worst FF hold slack from each input port (hold_views.tcl)
# and sign-off's from the same mode's FF timing table, and gives for each
# class of ports the worst sign-off slack, the flow's slack there and the
# widest gap, in ps. A port that either reading lacks is left out and
# counted; a class with no port in both fails the run.

import argparse
import collections
import re
import sys


def read_flow(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"hold_gap: {path}:{number}: not three fields")
            slacks[fields[0]] = float(fields[2]) * 1000.0
    if not slacks:
        sys.exit(f"hold_gap: {path} holds no port")
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) < 7:
                sys.exit(f"hold_gap: {path}: a hold row without its start")
            start = fields[6]
            slacks[start] = min(slacks.get(start, float("inf")), float(fields[4]) * 1000.0)
    if not slacks:
        sys.exit(f"hold_gap: {path} holds no hold row")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--classes", nargs="+", required=True, help="port classes, as st_data[*]")
    arguments = parser.parse_args()
    flow = read_flow(arguments.flow)
    signoff = read_signoff(arguments.signoff)
    groups = collections.defaultdict(list)
    for port, slack in flow.items():
        if port in signoff:
            groups[re.sub(r"\[\d+\]", "[*]", port)].append((signoff[port], slack))
    status = 0
    for name in arguments.classes:
        rows = groups.get(name)
        if not rows:
            print(f"hold_gap: {name}: no port in both readings")
            status = 1
            continue
        worst = min(rows)
        gap = max(flow_slack - signoff_slack for signoff_slack, flow_slack in rows)
        print(f"hold_gap: {name:14s} ports {len(rows):5d}  sign-off worst {worst[0]:6.1f}  flow there {worst[1]:6.1f}"
              f"  widest gap {gap:5.1f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
