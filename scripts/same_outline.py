# ---------------------------------------------------------------------------
# same_outline.py  die, core rows and pins of two layouts compared
# ---------------------------------------------------------------------------

import argparse
import re
import sys

# Exit status: 0 the same, 1 they differ, 2 a layout cannot be read.


def read_outline(path):
    """Die area, row origins and every pin's layer, shape and place."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")

    die = re.search(r"^DIEAREA\s+(.*?)\s*;", text, re.M)
    pins_section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not die or not pins_section:
        raise ValueError(f"{path} has no DIEAREA or no PINS section")

    rows = sorted(re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)", text, re.M))
    pins = {}
    for entry in pins_section.group(1).split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+(\([^)]*\)\s*\([^)]*\))", entry)
        places = re.findall(r"\+\s+(?:PLACED|FIXED)\s+(\([^)]*\))\s+(\S+)", entry)
        pins[name.group(1)] = (tuple(shapes), tuple(places))
    return die.group(1), rows, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the die, rows and pins of two DEF files.")
    parser.add_argument("base", help="DEF whose outline and pins the other must keep")
    parser.add_argument("other")
    arguments = parser.parse_args()

    try:
        base_die, base_rows, base_pins = read_outline(arguments.base)
        die, rows, pins = read_outline(arguments.other)
    except ValueError as error:
        print(f"same_outline: {error}")
        return 2

    faults = []
    if die != base_die:
        faults.append(f"die {die} against {base_die}")
    if rows != base_rows:
        faults.append(f"{len(rows)} rows differ from the base's {len(base_rows)}")
    for name in sorted(set(base_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in base_pins:
            faults.append(f"pin {name} is new")
        elif pins[name] != base_pins[name]:
            faults.append(f"pin {name} moved or changed shape")

    for fault in faults[:20]:
        print(f"same_outline: {fault}")
    if faults:
        print(f"same_outline: FAIL, {len(faults)} differences from {arguments.base}")
        return 1
    print(f"same_outline: die {die}, {len(rows)} rows and {len(pins)} pins as in {arguments.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
