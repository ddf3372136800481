# ---------------------------------------------------------------------------
# utilization.py  tile core utilization and channels between tiles
# ---------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys


class LayoutError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------- LEF
def read_macros(paths):
    """Class and size in um of every LEF macro."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise LayoutError(f"{path}: macro {name} has no CLASS or SIZE")
            macros[name] = (kind.group(1).split(), float(size.group(1)), float(size.group(2)))
    if not macros:
        raise LayoutError("no LEF macro was read")
    return macros


# ---------------------------------------------------------------- DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        _, site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale, "nx": int(count_x),
                     "ny": int(count_y), "sx": int(step_x or 0) / scale, "sy": int(step_y or 0) / scale})
    if len(rows) != len(re.findall(r"^\s*ROW\s", text, re.M)):
        raise LayoutError(f"{path}: a ROW statement was not read")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise LayoutError(f"{path}: component not read: {statement[:80]!r}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise LayoutError(f"{path}: component {name} is not placed")
        components.append((name, master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)))
    if len(components) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return rows, components


def row_box(row, sites):
    if row["site"] not in sites:
        raise LayoutError(f"no site {row['site']} in the LEF")
    width, height = sites[row["site"]]
    span_x = (row["nx"] - 1) * row["sx"] + width if row["nx"] > 1 else width
    span_y = (row["ny"] - 1) * row["sy"] + height if row["ny"] > 1 else height
    return (row["x"], row["y"], row["x"] + span_x, row["y"] + span_y)


def read_sites(paths):
    sites = {}
    for path in paths:
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", read_text(path), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sites


# ---------------------------------------------------------------- checks
def tile_utilization(path, macros, sites, spare_prefix):
    rows, components = read_def(path)
    if not rows:
        raise LayoutError(f"{path}: no rows")
    boxes = [row_box(row, sites) for row in rows]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    area = 0.0
    counted = 0
    spacers = 0
    spare_area = 0.0
    spares = 0
    for name, master, *_ in components:
        if master not in macros:
            raise LayoutError(f"{path}: component {name} is a {master}, which no LEF defines")
        kind, width, height = macros[master]
        if kind[:2] == ["CORE", "SPACER"]:
            spacers += 1
            continue
        if name.startswith(spare_prefix):
            spare_area += width * height
            spares += 1
            continue
        area += width * height
        counted += 1
    print(f"utilization: {path}: {counted} cells and macros, {area:.1f} um2 on a core of "
          f"{core[2] - core[0]:.3f} by {core[3] - core[1]:.3f} um; {spacers} fill and decap cells left out")
    print(f"utilization: {path}: {spares} spare cells, {spare_area:.1f} um2 "
          f"({100.0 * spare_area / core_area:.2f}% of the core), left out")
    return 100.0 * area / core_area


def tile_channels(path, macros, sites, tile):
    rows, components = read_def(path)
    if tile not in macros:
        raise LayoutError(f"no LEF macro {tile}")
    _, width, height = macros[tile]
    boxes = []
    for name, master, x, y, orient in components:
        if master != tile:
            continue
        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((x, y, x + across, y + up, name))
    if len(boxes) < 2:
        raise LayoutError(f"{path}: {len(boxes)} instances of {tile}")
    boxes.sort()
    row_boxes = [row_box(row, sites) for row in rows]
    channels = []
    for left, right in zip(boxes, boxes[1:]):
        if min(left[3], right[3]) <= max(left[1], right[1]):
            raise LayoutError(f"{left[4]} and {right[4]} are not side by side")
        gap = right[0] - left[2]
        low, high = max(left[1], right[1]), min(left[3], right[3])
        crossing = sum(1 for box in row_boxes
                       if box[0] < right[0] and box[2] > left[2] and box[1] < high and box[3] > low)
        channels.append((gap, left[4], right[4], crossing))
    return channels


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_lefs = sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/asap7_tech_1x_*.lef")) + \
        sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")) + \
        [f"{flow_home}/platforms/asap7/lef/fakeram_256x64.lef"]

    parser = argparse.ArgumentParser(description="Utilization of the tile's core and the channels between tiles.")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True, help="abstract of the tile")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    parser.add_argument("--target", type=float, default=56.0, help="planned utilization in percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance from the target in points")
    parser.add_argument("--channel-max", type=float, default=10.0, help="widest channel in um")
    parser.add_argument("--tile", default="tac_tile")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    arguments = parser.parse_args()

    lefs = kit_lefs + arguments.lef
    for path in lefs:
        if not os.path.isfile(path):
            raise LayoutError(f"no LEF file {path}")
    sites = read_sites(lefs)
    macros = read_macros(lefs)
    macros.update(read_macros([arguments.tile_lef]))

    failed = False
    share = tile_utilization(arguments.tile_def, macros, sites, arguments.spare_prefix)
    print(f"FIGURE tile_utilization_pct {share:.2f}")
    if abs(share - arguments.target) > arguments.tolerance:
        print(f"utilization: {share:.2f}% is more than {arguments.tolerance:g} points from {arguments.target:g}%")
        failed = True

    channels = tile_channels(arguments.top_def, macros, sites, arguments.tile)
    for gap, left, right, crossing in channels:
        print(f"utilization: channel {left} to {right} {gap:.3f} um, {crossing} rows in it")
        if gap <= 0 or gap > arguments.channel_max:
            print(f"utilization: channel {left} to {right} is {gap:.3f} um, outside (0, {arguments.channel_max:g}]")
            failed = True
        if crossing:
            print(f"utilization: channel {left} to {right} holds {crossing} rows")
            failed = True
    print(f"FIGURE tile_channel_max_um {max(channel[0] for channel in channels):.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        print(f"utilization: error: {error}", file=sys.stderr)
        sys.exit(2)
