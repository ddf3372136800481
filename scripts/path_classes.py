# ---------------------------------------------------------------------------
# path_classes.py  worst paths of a stage grouped by class
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Exit status: 0 written, 2 a file is missing, empty or has an unread line.


def group_of(name):
    """A port, a tile pin or a register's unit, with indices folded."""
    name = re.sub(r"\[\d+\]", "[*]", name)
    if "/" in name:
        instance, pin = name.rsplit("/", 1)
        if re.fullmatch(r"u_tile\[\*\]|u_tile\d*", instance.split(".")[0]) and "." not in instance:
            return f"tile {pin}"
        instance = re.sub(r"\$.*$", "", instance)
        parts = instance.split(".")
        return ".".join(parts[:2]) if len(parts) > 1 else parts[0]
    return f"port {name}"


def number(text):
    return None if text == "-" else float(text)


def read(path):
    summaries, paths, cells, latencies = [], [], None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "cells" and len(words) == 10:
                cells = line.strip()
            elif words[0] == "latency" and len(words) == 4:
                latencies.append(f"{words[1]} {float(words[3]):.1f} ps")
            elif words[0] == "summary" and len(words) == 8:
                summaries.append((words[1], words[2], words[3], float(words[5]), float(words[7])))
            elif words[0] == "path" and len(words) == 10:
                paths.append({"check": words[1], "slack": float(words[2]), "start": words[3], "end": words[4],
                              "depth": int(words[5]), "cell": float(words[6]), "wire": float(words[7]),
                              "launch": number(words[8]), "capture": number(words[9])})
            else:
                raise ValueError(f"{path}: unread line: {line.strip()}")
    if not summaries or cells is None:
        raise ValueError(f"{path}: no summary or no cell count")
    return summaries, paths, f"{cells}; mean clock arrival {', '.join(latencies)}"


def main():
    parser = argparse.ArgumentParser(description="Group a stage's worst paths by start and end.")
    parser.add_argument("reports", nargs="+", help="files written by stage_timing.tcl")
    parser.add_argument("--rows", type=int, default=8, help="classes shown for each check")
    arguments = parser.parse_args()

    for report in arguments.reports:
        try:
            summaries, paths, cells = read(report)
        except (OSError, ValueError) as error:
            print(f"path_classes: {error}")
            return 2
        print(f"{report}: {cells}")
        for mode, corner, check, worst, tns in summaries:
            print(f"{mode:9} {corner} {check:5}  worst {worst:9.1f} ps  TNS {tns:10.1f} ps")
            classes = defaultdict(list)
            for path in paths:
                if path["check"] == check:
                    classes[(group_of(path["start"]), group_of(path["end"]))].append(path)
            ranked = sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1]))
            print(f"    {'start':34} {'end':34} {'paths':>5} {'worst':>7} {'depth':>5} "
                  f"{'cell%':>5} {'wire%':>5} {'skew':>6}")
            for (start, end), members in ranked[:arguments.rows]:
                worst_path = min(members, key=lambda p: p["slack"])
                total = worst_path["cell"] + worst_path["wire"]
                share = 100.0 * worst_path["cell"] / total if total > 0 else 0.0
                skew = "-"
                if worst_path["launch"] is not None and worst_path["capture"] is not None:
                    skew = f"{worst_path['launch'] - worst_path['capture']:6.1f}"
                print(f"    {start[:34]:34} {end[:34]:34} {len(members):5d} {worst_path['slack']:7.1f} "
                      f"{worst_path['depth']:5d} {share:5.0f} {100 - share:5.0f} {skew:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
