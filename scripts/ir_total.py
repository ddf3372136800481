# ---------------------------------------------------------------------------
# ir_total.py  static drop of tile and top added per net
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib


class ReportError(Exception):
    pass


def drops(path):
    """Static drop in percent of each supply net of one sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ReportError(f"{path} has no ir check; it was not run")
    result = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        if item.get("status") == "error":
            raise ReportError(f"{path}: {name} could not be measured: {item.get('text')}")
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not value:
            raise ReportError(f"{path}: {name} has no drop in percent: {item.get('text')!r}")
        result[net] = float(value.group(1))
    if not result:
        raise ReportError(f"{path}: the ir check has no drop/NET item (status {check.get('status')})")
    return result


def limit(path):
    try:
        with open(path, "rb") as stream:
            value = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{path}: {error}")
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path} has no [limits] ir_drop_pct")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="Add the static drops of the tile and the top on shared nets.")
    parser.add_argument("--tile-report", default="build/signoff/tac_tile/report.json")
    parser.add_argument("--top-report", default="build/signoff/tomur_tac/report.json")
    parser.add_argument("--top-limits", default="signoff/tomur_tac.limits.toml")
    parser.add_argument("--total", type=float, default=2.4, help="drop of tile and top together, percent")
    parser.add_argument("--scale", type=float, default=1.25, help="power margin over the workload")
    arguments = parser.parse_args()

    tile = drops(arguments.tile_report)
    top = drops(arguments.top_report)
    top_limit = limit(arguments.top_limits)
    for net, level, where in (("VDD_TST", tile, "tile"), ("VDD_TST", top, "top"), ("VDD", top, "top")):
        if net not in level:
            raise ReportError(f"the {where} report has no drop on {net}")

    failed = False
    for net in sorted(set(tile) | set(top)):
        if net in tile and net in top:
            total = tile[net] + top[net]
            scaled = total * arguments.scale
            print(f"ir_total: {net} tile {tile[net]:.4g}% + top {top[net]:.4g}% = {total:.4g}% "
                  f"({scaled:.4g}% at {arguments.scale:g} times the power)")
            print(f"FIGURE ir_total_{net.lower()}_pct {total:.4f}")
            if total > arguments.total:
                print(f"ir_total: {net} drops {total:.4g}%, above {arguments.total:g}%")
                failed = True
        elif net in top:
            print(f"ir_total: {net} top {top[net]:.4g}%")
            print(f"FIGURE ir_total_{net.lower()}_pct {top[net]:.4f}")
            if top[net] > top_limit:
                print(f"ir_total: {net} drops {top[net]:.4g}%, above the top's {top_limit:g}%")
                failed = True
        else:
            raise ReportError(f"the tile's net {net} has no drop in the top report")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"ir_total: error: {error}", file=sys.stderr)
        sys.exit(2)
