#!/usr/bin/env python3
"""Pictures of a level's static IR drop from the sign-off's voltage files."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# 5x7 glyphs, one byte a row from the top, bit 4 leftmost. Letters with a
# tail are drawn two rows lower.
DESCENDERS = "gpqy"
GLYPHS = {
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408", ":": "000c0c000c0c00",
    "%": "18190204081303", "(": "02040808080402", ")": "08040202020408", "-": "0000001f000000",
    "_": "0000000000001f", "[": "0e08080808080e", "]": "0e02020202020e", "/": "01010204081010",
    "=": "00001f001f0000", "+": "0004041f040400",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "0f1111110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "1e1111111e1010",
    "q": "0f1111110f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "111111110f010e", "z": "00001f0204081f",
}

# Viridis, sampled at five points
COLOURS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
BACKGROUND = (40, 40, 40)
PAPER = (255, 255, 255)
INK = (0, 0, 0)
MARK = (255, 0, 0)

PHYSICAL = ("FILLER", "TAP", "DECAP", "PHY_")

MAP_WIDTH = 800
MAP_HEIGHT = 560
BIN = 4
MARGIN = 16
SCALE = 2


def fail(message):
    sys.exit(f"ir-map: {message}")


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(fraction), len(COLOURS) - 2)
    part = fraction - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(PAPER * (width * height))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            self.pixels[at:at + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            at = 3 * (y * self.width + max(x0, 0))
            count = min(x1, self.width) - max(x0, 0)
            if count > 0:
                self.pixels[at:at + 3 * count] = bytes(rgb) * count

    def text(self, x, y, words, rgb=INK):
        for character in words:
            rows = GLYPHS.get(character)
            if rows is None:
                fail(f"no glyph for {character!r}")
            drop = 2 if character in DESCENDERS else 0
            for row in range(7):
                bits = int(rows[2 * row:2 * row + 2], 16)
                top = y + (row + drop) * SCALE
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.box(x + column * SCALE, top, x + (column + 1) * SCALE, top + SCALE, rgb)
            x += 6 * SCALE

    def ring(self, cx, cy, radius, thickness, rgb):
        for y in range(cy - radius - thickness, cy + radius + thickness + 1):
            for x in range(cx - radius - thickness, cx + radius + thickness + 1):
                distance = ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5
                if radius - thickness / 2 <= distance <= radius + thickness / 2:
                    self.put(x, y, rgb)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def die_area(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                if units is None:
                    fail(f"{def_path} gives DIEAREA before UNITS")
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"{def_path} has no rectangular DIEAREA")


def supply_voltage(log_path):
    if not log_path.is_file():
        fail(f"cannot read {log_path}")
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log_path.read_text())
    if not match:
        fail(f"{log_path} gives no supply voltage")
    return float(match.group(1))


def read_voltages(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path} has columns {header}, expected {COLUMNS}")
        points = [(row[0], float(row[3]), float(row[4]), float(row[5])) for row in reader if row]
    if not points:
        fail(f"{path} holds no point")
    return points


def draw(level, net, points, supply, reference, die, out, load):
    x0, y0, x1, y1 = die
    scale = min(MAP_WIDTH / (x1 - x0), MAP_HEIGHT / (y1 - y0))
    columns = max(1, int((x1 - x0) * scale) // BIN)
    rows = max(1, int((y1 - y0) * scale) // BIN)

    # Drop at each point: below the supply on a supply net, above zero on a
    # ground net. A static drop is linear in the currents, so a load of the
    # workload's power times LOAD drops LOAD times as much.
    drops = [(name, x, y, load * abs(supply - volts)) for name, x, y, volts in points]
    # Of equal drops, a cell with logic names the spot better than fill
    worst = max(drops, key=lambda point: (point[3], not point[0].startswith(PHYSICAL)))
    grid = [[None] * columns for _ in range(rows)]
    for _, x, y, drop in drops:
        column = min(columns - 1, max(0, int((x - x0) / (x1 - x0) * columns)))
        row = min(rows - 1, max(0, int((y1 - y) / (y1 - y0) * rows)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    millivolts = 1000.0 * worst[3]
    percent = 100.0 * worst[3] / reference
    # Two title lines where the map is wide enough, else four, which set the
    # picture's width
    title = [f"{level} {net} at {load:g} x load: worst static drop {millivolts:.2f} mV ({percent:.2f} %)",
             f"at ({worst[1]:.1f}, {worst[2]:.1f}) um ({worst[0]}), supply {reference:.2f} V"]
    if max(len(line) for line in title) * 6 * SCALE > columns * BIN:
        title = [f"{level} {net} at {load:g} x load", f"worst static drop {millivolts:.2f} mV ({percent:.2f} %)",
                 f"at ({worst[1]:.1f}, {worst[2]:.1f}) um, supply {reference:.2f} V", worst[0]]
    title_height = len(title) * 10 * SCALE + 6
    bar_height = 14
    width = max(columns * BIN, max(len(line) for line in title) * 6 * SCALE) + 2 * MARGIN
    height = MARGIN + title_height + rows * BIN + 12 + bar_height + 6 + 9 * SCALE + MARGIN
    picture = Picture(width, height)

    for number, line in enumerate(title):
        picture.text(MARGIN, MARGIN + number * (10 * SCALE + 2), line)

    top = MARGIN + title_height
    full = worst[3] if worst[3] > 0 else 1.0
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            rgb = BACKGROUND if value is None else colour(value / full)
            picture.box(MARGIN + column * BIN, top + row * BIN,
                        MARGIN + (column + 1) * BIN, top + (row + 1) * BIN, rgb)

    mark_x = MARGIN + round((worst[1] - x0) / (x1 - x0) * columns * BIN)
    mark_y = top + round((y1 - worst[2]) / (y1 - y0) * rows * BIN)
    picture.ring(mark_x, mark_y, 9, 3, MARK)
    picture.box(mark_x - 1, mark_y - 1, mark_x + 2, mark_y + 2, MARK)

    # Scale from no drop to the worst
    bar_top = top + rows * BIN + 12
    bar_width = columns * BIN
    for x in range(bar_width):
        picture.box(MARGIN + x, bar_top, MARGIN + x + 1, bar_top + bar_height, colour(x / max(bar_width - 1, 1)))
    label_top = bar_top + bar_height + 6
    picture.text(MARGIN, label_top, "0 mV")
    label = f"{millivolts:.2f} mV"
    picture.text(MARGIN + bar_width - len(label) * 6 * SCALE, label_top, label)
    picture.write(out)
    return worst, millivolts, percent


def read_partition(path, load):
    """Name and worst drop (%) of each net from a partition's report, which must be at the same load."""
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text()
    match = re.match(r"Static IR drop of (\S+) from \S+, at (\S+) times the workload's power", text)
    if not match:
        fail(f"{path} is not a report of this script")
    if float(match.group(2)) != load:
        fail(f"{path} is at {match.group(2)} times the workload's power, not {load:g}")
    drops = {net: float(percent) for net, percent in
             re.findall(r"^(\S+)\s+\d+\s+[0-9.]+\s+([0-9.]+)\s", text, re.M)}
    return match.group(1), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir", required=True, type=Path, help="the sign-off's ir folder of the level")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="the level's DEF, for the die")
    parser.add_argument("--supply", default="VDD", help="the supply net, whose log gives the voltage")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--load", type=float, default=1.0,
                        help="the load as a multiple of the workload's power, which the sign-off's files hold")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--partition", type=Path,
                        help="report of this script on a partition of the level, whose drop adds to the level's")
    parser.add_argument("--limit", type=float, help="the largest drop of both levels together (%%)")
    arguments = parser.parse_args()
    if (arguments.partition is None) != (arguments.limit is None):
        fail("--partition and --limit go together")
    if not arguments.load > 0:
        fail(f"a load of {arguments.load} times the workload is not a load")

    if not arguments.def_path.is_file():
        fail(f"cannot read {arguments.def_path}")
    die = die_area(arguments.def_path)
    reference = supply_voltage(arguments.ir / f"{arguments.supply}.log")
    if reference <= 0:
        fail(f"{arguments.supply} has a supply of {reference} V")

    partition = read_partition(arguments.partition, arguments.load) if arguments.partition else None

    arguments.out.mkdir(parents=True, exist_ok=True)
    lines = [f"Static IR drop of {arguments.level} from {arguments.ir}, at {arguments.load:g} times the workload's power",
             f"die {die[0]:.2f} {die[1]:.2f} {die[2]:.2f} {die[3]:.2f} um, supply {reference:.3f} V", "",
             f"{'net':<6} {'points':>8} {'worst_mv':>9} {'worst_pct':>9} {'x_um':>8} {'y_um':>8}  instance"]
    worst_percent = {}
    for net, nominal in ((arguments.supply, reference), (arguments.ground, 0.0)):
        points = read_voltages(arguments.ir / f"{net}.voltage.csv")
        picture = arguments.out / f"{arguments.level}.{net}.png"
        worst, millivolts, percent = draw(arguments.level, net, points, nominal, reference, die, picture, arguments.load)
        lines.append(f"{net:<6} {len(points):>8} {millivolts:>9.3f} {percent:>9.3f} {worst[1]:>8.2f} {worst[2]:>8.2f}  {worst[0]}")
        print(f"{arguments.level} {net} at {arguments.load:g} x load: worst {millivolts:.2f} mV ({percent:.2f} %) at "
              f"({worst[1]:.1f}, {worst[2]:.1f}) um, {picture}")
        worst_percent[net] = percent

    # A partition's cells see the level's drop at its pins and their own on
    # top, so the sum of both worst drops bounds the drop at any cell.
    misses = []
    if partition:
        name, drops = partition
        lines.append("")
        for net in (arguments.supply, arguments.ground):
            if net not in drops:
                fail(f"{arguments.partition} gives no drop on {net}")
            total = worst_percent[net] + drops[net]
            verdict = "met" if total <= arguments.limit else "MISSED"
            if total > arguments.limit:
                misses.append(net)
            line = (f"{net} at a {name} cell: at most {worst_percent[net]:.2f} % + {drops[net]:.2f} % = {total:.2f} %, "
                    f"limit {arguments.limit:g} %, {verdict}")
            lines.append(line)
            print(line)
    (arguments.out / f"{arguments.level}.txt").write_text("\n".join(lines) + "\n")
    if misses:
        fail(f"the drop of {arguments.level} and its partition passes {arguments.limit:g} % on {', '.join(misses)}")


if __name__ == "__main__":
    main()
