# ---------------------------------------------------------------------------
# revision_tree.py  patched copy of the design for one revision
# ---------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDERS = ["rtl", "model", "tb", "tests"]

# Exit status: 0 written, 2 a file is missing or a patch does not apply.


def rewrite(config, tree):
    """Paths of the design and bench that the copy holds now point into it."""
    relative = os.path.relpath(tree, ROOT)

    def moved(path):
        return os.path.join(relative, path) if os.path.exists(os.path.join(tree, path)) else path

    config["files"] = [moved(path) for path in config["files"]]
    config["bench"]["files"] = [moved(path) for path in config["bench"]["files"]]
    config["model"] = moved(config["model"])
    return config


def main():
    parser = argparse.ArgumentParser(description="Copy the design, apply a revision's patches and point its "
                                                 "design.json at the copy.")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock, for a speed grade")
    parser.add_argument("--level", help="flow level whose settings and constraints the design names")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, in order")
    arguments = parser.parse_args()

    tree = os.path.abspath(arguments.out)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for folder in FOLDERS:
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(tree, folder))
    shutil.copy(os.path.join(ROOT, "design.json"), tree)

    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", tree, "-i", os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print(f"revision_tree: {patch} does not apply")
            return 2
        print(f"revision_tree: {patch}: {' '.join(result.stdout.split()[2::3])}")

    with open(os.path.join(tree, "design.json")) as stream:
        config = json.load(stream)

    periods = {}
    for item in arguments.clock:
        port, _, value = item.partition("=")
        try:
            periods[port] = float(value)
        except ValueError:
            print(f"revision_tree: {item} is not PORT=NS")
            return 2
    for clock in config["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
    if periods:
        print(f"revision_tree: the design has no clock {', '.join(periods)}")
        return 2
    if arguments.level:
        config["flow"] = {"config": f"flow/{arguments.level}/setup.tcl",
                          "sdc": [f"constraints/{arguments.level}.func.sdc"]}
        for path in config["flow"]["sdc"] + [config["flow"]["config"]]:
            if not os.path.exists(os.path.join(ROOT, path)):
                print(f"revision_tree: {path} is missing")
                return 2
    with open(os.path.join(tree, "design.json"), "w") as stream:
        json.dump(rewrite(config, tree), stream, indent=2)
        stream.write("\n")
    print(f"revision_tree: {os.path.relpath(tree, ROOT)} holds the revision")
    return 0


if __name__ == "__main__":
    sys.exit(main())
