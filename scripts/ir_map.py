#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py  static IR drop map of one rail as a PNG
# ---------------------------------------------------------------------------

import argparse
import csv
import math
import os
import struct
import sys
import zlib


class InputError(Exception):
    pass


# ---------------------------------------------------------------- font
# 5 x 7 cells, one hex byte a row, bit 4 leftmost
FONT = {
    " ": "00000000000000", "?": "0e110102040004", ".": "00000000000c0c", ",": "000000000c0408",
    ":": "000c0c000c0c00", ";": "000c0c000c0408", "%": "18190204081303", "(": "02040808080402",
    ")": "08040202020408", "[": "0e08080808080e", "]": "0e02020202020e", "-": "0000001f000000",
    "+": "0004041f040400", "_": "0000000000001f", "/": "00010204081000", "=": "00001f001f0000",
    "*": "0004150e150400", "'": "0c040800000000",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f",
    "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211",
    "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e",
    "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a",
    "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e",
    "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e",
    "h": "10101619111111", "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412",
    "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e",
    "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010", "s": "00000e100e011e",
    "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e",
    "z": "00001f0204081f",
}
GLYPHS = {char: [int(code[i:i + 2], 16) for i in range(0, 14, 2)] for char, code in FONT.items()}

# ---------------------------------------------------------------- colours
# Blue at no drop, through green and yellow, to red at the limit or beyond.
STOPS = [(0.0, (40, 60, 200)), (0.35, (40, 200, 80)), (0.7, (240, 220, 40)), (1.0, (220, 40, 30))]
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
OUTLINE = (90, 90, 90)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


# ---------------------------------------------------------------- canvas
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(self, x, y, width, height, rgb):
        x0, y0 = max(x, 0), max(y, 0)
        x1, y1 = min(x + width, self.width), min(y + height, self.height)
        if x1 <= x0 or y1 <= y0:
            return
        span = bytes(rgb) * (x1 - x0)
        for row in range(y0, y1):
            start = (row * self.width + x0) * 3
            self.pixels[start:start + len(span)] = span

    def box(self, x, y, width, height, rgb):
        self.fill(x, y, width, 1, rgb)
        self.fill(x, y + height - 1, width, 1, rgb)
        self.fill(x, y, 1, height, rgb)
        self.fill(x + width - 1, y, 1, height, rgb)

    def text(self, x, y, text, rgb=BLACK, size=2):
        for char in text:
            rows = GLYPHS.get(char, GLYPHS["?"])
            for line, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * size, y + line * size, size, size, rgb)
            x += 6 * size

    def write_png(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", header))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def text_width(text, size=2):
    return max(0, len(text) * 6 * size - size)


def nice_step(span, count):
    raw = span / max(count, 1)
    magnitude = 10 ** math.floor(math.log10(raw))
    for multiple in (1, 2, 5, 10):
        if multiple * magnitude >= raw * 0.999:
            return multiple * magnitude
    return 10 * magnitude


def tick_label(value, step):
    decimals = max(0, -math.floor(math.log10(step) + 1e-9))
    return f"{value:.{decimals}f}"


# ---------------------------------------------------------------- inputs
def read_def(path, keep_masters):
    """Design name, die box in um and the placed components of the given masters."""
    design, units, die, components = None, None, None, []
    try:
        with open(path) as handle:
            in_components = False
            pending = ""
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if not in_components:
                    if words[0] == "DESIGN" and len(words) >= 2:
                        design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                        xs, ys = numbers[0::2], numbers[1::2]
                        die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "COMPONENTS":
                        in_components = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                fields = pending.split()
                pending = ""
                if len(fields) < 3 or fields[0] != "-" or fields[2] not in keep_masters:
                    continue
                for index, word in enumerate(fields):
                    if word in ("PLACED", "FIXED", "COVER") and fields[index + 1] == "(":
                        x, y, orient = float(fields[index + 2]), float(fields[index + 3]), fields[index + 5]
                        components.append((fields[1], fields[2], x, y, orient))
                        break
                else:
                    raise InputError(f"{path}: component {fields[1]} is not placed")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (ValueError, IndexError) as error:
        raise InputError(f"{path}: cannot parse the header or a component: {error}")
    if design is None or units is None or die is None:
        raise InputError(f"{path} has no DESIGN, UNITS or DIEAREA line")
    die = tuple(value / units for value in die)
    components = [(name, master, x / units, y / units, orient) for name, master, x, y, orient in components]
    return design, die, components


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        macro = words[1]
                    elif words[:1] == ["SIZE"] and macro:
                        sizes[macro] = (float(words[1]), float(words[3]))
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        except (ValueError, IndexError):
            raise InputError(f"{path}: cannot parse the SIZE of {macro}")
    return sizes


def read_voltages(path, ground, supply):
    """Yield instance, x, y and drop in volts for every node of a sign-off voltage table."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        try:
            columns = [header.index(name) for name in ("Instance", "X location", "Y location", "Voltage")]
        except (AttributeError, ValueError):
            raise InputError(f"{path}: the header lacks Instance, X location, Y location or Voltage")
        instance, x_column, y_column, volts_column = columns
        count = 0
        for row in reader:
            try:
                volts = float(row[volts_column])
                drop = volts if ground else supply - volts
                yield row[instance], float(row[x_column]), float(row[y_column]), drop
            except (ValueError, IndexError):
                raise InputError(f"{path}: line {reader.line_num} cannot be parsed: {','.join(row)!r}")
            count += 1
    if count == 0:
        raise InputError(f"{path} holds no node")


def place(orient, x, y, width, height):
    """Offset of a local point inside an instance box placed with this DEF orientation."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise InputError(f"unknown orientation {orient}")
    return table[orient]


def footprint(orient, width, height):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


# ---------------------------------------------------------------- binning
class Grid:
    def __init__(self, die, bins):
        self.x0, self.y0, self.x1, self.y1 = die
        self.columns = bins
        self.rows = max(1, round(bins * (self.y1 - self.y0) / (self.x1 - self.x0)))
        self.worst = [None] * (self.columns * self.rows)
        self.peak = None
        self.outside = 0

    def add(self, x, y, drop, where):
        column = int((x - self.x0) / (self.x1 - self.x0) * self.columns)
        row = int((self.y1 - y) / (self.y1 - self.y0) * self.rows)
        if not (self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1):
            self.outside += 1
        column = min(max(column, 0), self.columns - 1)
        row = min(max(row, 0), self.rows - 1)
        index = row * self.columns + column
        if self.worst[index] is None or drop > self.worst[index]:
            self.worst[index] = drop
        if self.peak is None or drop > self.peak[0]:
            self.peak = (drop, x, y, where)


# ---------------------------------------------------------------- drawing
def draw(grid, outlines, args, title, peak_mv, limit_pct):
    size = 2
    line = 7 * size
    pixels = args.pixels
    map_width, map_height = grid.columns * pixels, grid.rows * pixels
    limit_mv = limit_pct / 100.0 * args.supply * 1000.0
    peak_pct = peak_mv / (args.supply * 1000.0) * 100.0
    x_um, y_um = grid.x1 - grid.x0, grid.y1 - grid.y0

    subtitle = (f"worst {peak_mv:.2f} mV ({peak_pct:.3f}% of {args.supply:g} V) at "
                f"({grid.peak[1]:.1f}, {grid.peak[2]:.1f}) um, red at {limit_pct:.4g}%")
    if args.scale != 1:
        subtitle += f" ({args.limit:g}% at the workload)"
    left = 16 + text_width(f"{grid.y1:.0f}", size) + 10
    bar_width = min(map_width, 720)
    bar_label = f"% of {args.supply:g} V"
    width = max(left + map_width + 24, 16 + text_width(title, size) + 16, 16 + text_width(subtitle, size) + 16,
                left + bar_width + 40 + text_width(bar_label, size) + 16)
    top = 12 + line + 8 + line + 14 + line + 6
    bar_top = top + map_height + 8 + line + 8 + line + 18 + line + 4
    height = bar_top + 18 + 4 + line + 14
    canvas = Canvas(width, height)

    # titles
    canvas.text(16, 12, title, BLACK, size)
    canvas.text(16, 12 + line + 8, subtitle, BLACK, size)

    # bins
    for row in range(grid.rows):
        span = bytearray()
        for value in grid.worst[row * grid.columns:(row + 1) * grid.columns]:
            rgb = WHITE if value is None else colour(value * 1000.0 / limit_mv)
            span += bytes(rgb) * pixels
        for repeat in range(pixels):
            start = ((top + row * pixels + repeat) * width + left) * 3
            canvas.pixels[start:start + len(span)] = span

    # macro outlines
    for x0, y0, x1, y1 in outlines:
        px0 = left + round((x0 - grid.x0) / x_um * map_width)
        px1 = left + round((x1 - grid.x0) / x_um * map_width)
        py0 = top + round((grid.y1 - y1) / y_um * map_height)
        py1 = top + round((grid.y1 - y0) / y_um * map_height)
        canvas.box(px0, py0, px1 - px0, py1 - py0, OUTLINE)
    canvas.box(left - 1, top - 1, map_width + 2, map_height + 2, BLACK)

    # x axis
    step = nice_step(x_um, max(2, map_width // 120))
    value = math.ceil(grid.x0 / step) * step
    while value <= grid.x1 + 1e-9:
        px = left + round((value - grid.x0) / x_um * map_width)
        canvas.fill(px, top + map_height + 1, 1, 5, BLACK)
        label = tick_label(value, step)
        canvas.text(px - text_width(label, size) // 2, top + map_height + 8, label, BLACK, size)
        value += step
    canvas.text(left + (map_width - text_width("x (um)", size)) // 2, top + map_height + 8 + line + 8, "x (um)",
                BLACK, size)

    # y axis
    step = nice_step(y_um, max(2, map_height // 60))
    value = math.ceil(grid.y0 / step) * step
    while value <= grid.y1 + 1e-9:
        py = top + round((grid.y1 - value) / y_um * map_height)
        canvas.fill(left - 6, py, 5, 1, BLACK)
        label = tick_label(value, step)
        canvas.text(left - 9 - text_width(label, size), py - line // 2, label, BLACK, size)
        value += step
    canvas.text(16, top - line - 6, "y (um)", BLACK, size)

    # worst point
    px = left + round((grid.peak[1] - grid.x0) / x_um * map_width)
    py = top + round((grid.y1 - grid.peak[2]) / y_um * map_height)
    canvas.box(px - 8, py - 8, 17, 17, WHITE)
    canvas.box(px - 7, py - 7, 15, 15, BLACK)
    canvas.box(px - 6, py - 6, 13, 13, BLACK)
    canvas.box(px - 5, py - 5, 11, 11, WHITE)
    canvas.fill(px - 1, py - 1, 3, 3, BLACK)
    label = f"{peak_mv:.2f} mV"
    label_x = px + 12 if px + 12 + text_width(label, size) + 4 < left + map_width else px - 12 - text_width(label, size)
    label_y = min(max(py - line // 2, top + 2), top + map_height - line - 2)
    canvas.fill(label_x - 3, label_y - 3, text_width(label, size) + 6, line + 6, WHITE)
    canvas.text(label_x, label_y, label, BLACK, size)

    # colour bar, percent above and mV below
    for column in range(bar_width):
        canvas.fill(left + column, bar_top, 1, 18, colour((column + 0.5) / bar_width))
    canvas.box(left - 1, bar_top - 1, bar_width + 2, 20, BLACK)
    for unit_max, label_row, mark_top, unit in ((limit_pct, bar_top - 6 - line, bar_top - 5, bar_label),
                                                (limit_mv, bar_top + 24, bar_top + 19, "mV")):
        step = nice_step(unit_max, 6)
        value = 0.0
        while value <= unit_max + 1e-9:
            px = left + round(value / unit_max * (bar_width - 1))
            canvas.fill(px, mark_top, 1, 4, BLACK)
            text = tick_label(value, step)
            canvas.text(px - text_width(text, size) // 2, label_row, text, BLACK, size)
            value += step
        canvas.text(left + bar_width + 40, label_row, unit, BLACK, size)
    px = left + round(min(peak_mv / limit_mv, 1.0) * (bar_width - 1))
    canvas.fill(px - 1, bar_top - 3, 3, 24, BLACK)

    canvas.write_png(args.output)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Draw a rail's static drop, of one level or of the top with its tiles.")
    parser.add_argument("net", help="supply net, for example VDD_TST")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--top-ir", help="the top run's ir folder")
    parser.add_argument("--top-def", help="the top's final DEF, for its die and the blocks' places")
    parser.add_argument("--top-run", default="", help="name of the top run, for the title")
    parser.add_argument("--tile-ir", help="the tile run's ir folder")
    parser.add_argument("--tile-def", help="the tile's final DEF, for its size and name")
    parser.add_argument("--tile-run", default="", help="name of the tile run, for the title")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of other macros to outline")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, its rise is the drop")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent at the workload, red")
    parser.add_argument("--scale", type=float, default=1.0, help="power over the workload's, drops scale with it")
    parser.add_argument("--bins", type=int, default=600, help="bins across the die")
    parser.add_argument("--pixels", type=int, default=3, help="pixels for each bin")
    args = parser.parse_args()

    if not args.top_ir and not args.tile_ir:
        raise InputError("give --top-ir, --tile-ir or both")
    if bool(args.top_ir) != bool(args.top_def) or (args.tile_ir and not args.tile_def):
        raise InputError("each level drawn needs its ir folder and its DEF")

    # tile size and places
    tile_design, tile_die = None, None
    if args.tile_def:
        tile_design, tile_die, _ = read_def(args.tile_def, set())
    tile_size = None if tile_die is None else (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
    macro_sizes = read_lef_sizes(args.macro_lef)
    tiles, outlines = {}, []
    if args.top_def:
        masters = set(macro_sizes) | ({tile_design} if tile_design else set())
        _, die, components = read_def(args.top_def, masters)
        for name, master, x, y, orient in components:
            width, height = tile_size if master == tile_design else macro_sizes[master]
            span_x, span_y = footprint(orient, width, height)
            outlines.append((x, y, x + span_x, y + span_y))
            if master == tile_design:
                tiles[name] = (x, y, orient)
        if tile_design and not tiles:
            raise InputError(f"{args.top_def} places no {tile_design}")
    else:
        die = tile_die
    grid = Grid(die, args.bins)

    # top nodes, tile pins kept apart
    top_peak, at_tiles = None, {}
    if args.top_ir:
        path = os.path.join(args.top_ir, f"{args.net}.voltage.csv")
        for instance, x, y, drop in read_voltages(path, args.ground, args.supply):
            if instance in tiles:
                at_tiles[instance] = max(drop, at_tiles.get(instance, drop))
                continue
            if top_peak is None or drop > top_peak:
                top_peak = drop
            grid.add(x, y, drop * args.scale, instance)
        if at_tiles and not args.tile_ir:
            raise InputError(f"{path} feeds the tiles, so their own map (--tile-ir) is needed")
        if args.tile_ir:
            missing = sorted(set(tiles) - set(at_tiles))
            if missing:
                raise InputError(f"{path} has no node at the pins of {', '.join(missing)}")

    # tile nodes, alone or on each placed tile over the drop at its pins
    tile_peak, placed_peak = None, None
    if args.tile_ir:
        path = os.path.join(args.tile_ir, f"{args.net}.voltage.csv")
        if args.top_ir:
            places = [(name, x, y, orient, at_tiles[name]) for name, (x, y, orient) in sorted(tiles.items())]
        else:
            places = [("tile", tile_die[0], tile_die[1], "N", 0.0)]
        for instance, x, y, drop in read_voltages(path, args.ground, args.supply):
            if tile_peak is None or drop > tile_peak:
                tile_peak = drop
            local_x, local_y = x - tile_die[0], y - tile_die[1]
            for name, origin_x, origin_y, orient, base in places:
                offset_x, offset_y = place(orient, local_x, local_y, *tile_size)
                where = instance if not args.top_ir else f"{name}/{instance}"
                grid.add(origin_x + offset_x, origin_y + offset_y, (base + drop) * args.scale, where)
                if placed_peak is None or base + drop > placed_peak[0]:
                    placed_peak = (base + drop, where)

    # figures
    percent = 100.0 / args.supply
    peak_mv = grid.peak[0] * 1000.0
    for label, value in (("top", top_peak), ("tile", tile_peak)):
        if value is not None:
            print(f"ir_map: {args.net} {label} alone {value * 1000:.3f} mV, {value * percent:.4f}% at the workload")
    for name in sorted(at_tiles):
        print(f"ir_map: {args.net} at the pins of {name} {at_tiles[name] * 1000:.3f} mV")
    if at_tiles:
        bound = (max(top_peak or 0.0, max(at_tiles.values())) + tile_peak) * percent
        print(f"ir_map: {args.net} worst top plus worst tile {bound:.4f}% at the workload, "
              f"{bound * args.scale:.4f}% at {args.scale:g} times the power")
        print(f"ir_map: {args.net} worst over the tiles {placed_peak[0] * args.scale * 1000:.3f} mV, "
              f"{placed_peak[0] * args.scale * percent:.4f}% at {args.scale:g} times the power, at {placed_peak[1]}")
    if grid.outside:
        print(f"ir_map: note: {grid.outside} nodes lie outside the die and are drawn at its edge")
    at_power = "the workload" if args.scale == 1 else f"{args.scale:g} times the power"
    print(f"ir_map: {args.net} worst {peak_mv:.3f} mV at {at_power}, "
          f"{grid.peak[0] * percent:.4f}%, at {grid.peak[3]} ({grid.peak[1]:.3f}, {grid.peak[2]:.3f})")
    print(f"FIGURE ir_map_{args.net.lower()}_worst_pct {grid.peak[0] * percent:.4f}")

    # title
    runs = []
    if args.top_ir:
        runs.append(f"{args.top_run or 'top'} (top)" if args.tile_ir else args.top_run or "top")
    if args.tile_ir:
        runs.append(f"{args.tile_run or 'tile'} (tile)" if args.top_ir else args.tile_run or "tile")
    power = "the workload power" if args.scale == 1 else f"{args.scale:g} x the workload power"
    what = "hub" if args.top_ir and args.tile_ir else (tile_design if not args.top_ir else "top")
    title = f"{args.net} static IR drop, {what}, run{'s' if len(runs) > 1 else ''} {' + '.join(runs)}, at {power}"
    draw(grid, outlines, args, title, peak_mv, args.limit * args.scale)
    print(f"ir_map: {grid.columns} x {grid.rows} bins, red at {args.limit * args.scale:.4g}%, written {args.output}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"ir_map: error: {error}", file=sys.stderr)
        sys.exit(2)
