#!/usr/bin/env python3
"""Static IR drop map of each rail"""

import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
GRID_LAYERS = ("TopMetal1",)

# Glyphs five rows high, three columns wide but for m
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "0000000000111101010110101", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    "%": "101001010100101", "-": "000000111000000", "=": "000111000111000", "x": "000101010101000",
}


def fail(message):
    print("ir_map: FAIL: " + message)
    sys.exit(1)


def read_rows(path, columns):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != columns:
            fail("%s does not start with the columns %s" % (path, ",".join(columns)))
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                fail("%s line %d has %d fields, not %d" % (path, number, len(row), len(columns)))
            rows.append(row)
    if not rows:
        fail("%s holds no rows" % path)
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail("%s holds %r where a number belongs" % (path, text))


def place(orientation, dx, dy):
    return {"N": (dx, dy), "S": (-dx, -dy), "FN": (-dx, dy), "FS": (dx, -dy),
            "W": (-dy, dx), "E": (dy, -dx), "FW": (dy, dx), "FE": (-dy, -dx)}[orientation]


def read_def(path, nets):
    """Die box, the pin boxes of each supply net in um, and its use"""
    if not os.path.isfile(path):
        fail("no DEF at %s" % path)
    units, die, taps, uses = None, None, {net: [] for net in nets}, {}
    section, statement = None, []
    with open(path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                units = float(found.group(1)) if found else None
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                die = [int(value) for value in found.groups()]
            if re.match(r"PINS \d+", line):
                section = "PINS"
                continue
            if section != "PINS":
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            net = re.search(r"\+\s+NET\s+(\S+)", text)
            if not net or net.group(1) not in taps:
                continue
            use = re.search(r"\+\s+USE\s+(\w+)", text)
            if use:
                uses[net.group(1)] = use.group(1)
            for port in re.split(r"\+\s+PORT\b", text):
                shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                spot = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                if shape and spot:
                    x, y, orientation = int(spot.group(1)), int(spot.group(2)), spot.group(3)
                    corners = [place(orientation, int(shape.group(index)), int(shape.group(index + 1))) for index in (2, 4)]
                    xs = [x + corner[0] for corner in corners]
                    ys = [y + corner[1] for corner in corners]
                    taps[net.group(1)].append([min(xs), min(ys), max(xs), max(ys)])
    if units is None or die is None:
        fail("%s has no UNITS or DIEAREA" % path)
    scale = 1.0 / units
    boxes = {net: [[value * scale for value in box] for box in found] for net, found in taps.items()}
    return [value * scale for value in die], boxes, uses


def colour(fraction):
    """Blue for the least drop through green and yellow to red for the most"""
    stops = [(0.0, (40, 60, 200)), (0.25, (30, 170, 230)), (0.5, (60, 190, 80)),
             (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(1.0, max(0.0, fraction))
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if fraction <= right:
            part = (fraction - left) / (right - left)
            return tuple(int(a + (b - a) * part) for a, b in zip(low, high))
    return stops[-1][1]


class Picture:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, left, top, right, bottom, rgb, filled=True):
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                if filled or y in (top, bottom) or x in (left, right):
                    self.dot(x, y, rgb)

    def text(self, x, y, words, rgb, size=2):
        for character in words:
            glyph = GLYPHS.get(character, GLYPHS[" "])
            width = len(glyph) // 5
            for index, bit in enumerate(glyph):
                if bit == "1":
                    column, row = index % width, index // width
                    self.box(x + column * size, y + row * size, x + column * size + size - 1,
                             y + row * size + size - 1, rgb)
            x += (width + 1) * size

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def draw(net, die, points, segments, taps, low, high, supply, step, path, label=""):
    margin, bar = 16, 18
    columns = int((die[2] - die[0]) / step) + 1
    rows = int((die[3] - die[1]) / step) + 1
    width = columns + 2 * margin + bar + 80
    height = rows + 2 * margin + 20
    picture = Picture(width, height)
    left, top = margin, margin + 20

    def pixel(x, y):
        return left + int((x - die[0]) / step), top + rows - 1 - int((y - die[1]) / step)

    # Take the worst drop in each pixel
    worst = {}
    for x, y, drop in points:
        spot = pixel(x, y)
        if drop > worst.get(spot, -1.0):
            worst[spot] = drop

    # Widen each pixel by one so that the cell rows join up
    spread = dict(worst)
    for (x, y), drop in worst.items():
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                near = (x + dx, y + dy)
                if near not in worst and drop > spread.get(near, -1.0):
                    spread[near] = drop
    span = max(high - low, 1e-12)
    for (x, y), drop in spread.items():
        picture.dot(x, y, colour((drop - low) / span))

    # Draw the top grid layer faintly over the map
    for x0, y0, x1, y1 in segments:
        (a, b), (c, d) = pixel(x0, y0), pixel(x1, y1)
        for x in range(min(a, c), max(a, c) + 1):
            for y in range(min(b, d), max(b, d) + 1):
                picture.dot(x, y, (120, 120, 120))

    # Outline the die and mark the taps
    picture.box(left - 1, top - 1, left + columns, top + rows, (0, 0, 0), filled=False)
    for x0, y0, x1, y1 in taps:
        (a, b), (c, d) = pixel(x0, y0), pixel(x1, y1)
        picture.box(min(a, c) - 2, min(b, d) - 2, max(a, c) + 2, max(b, d) + 2, (0, 0, 0))
        picture.box(min(a, c), min(b, d), max(a, c), max(b, d), (255, 0, 255))

    # Add the colour scale and its ends
    scale_left = left + columns + margin
    for y in range(rows):
        rgb = colour(1.0 - y / max(rows - 1, 1))
        picture.box(scale_left, top + y, scale_left + bar - 1, top + y, rgb)
    picture.box(scale_left - 1, top - 1, scale_left + bar, top + rows, (0, 0, 0), filled=False)
    picture.text(scale_left + bar + 4, top, "%.2f mV" % (1e3 * high), (0, 0, 0))
    picture.text(scale_left + bar + 4, top + rows - 10, "%.2f mV" % (1e3 * low), (0, 0, 0))
    picture.text(left, margin - 4, "%s  %.2f mV = %.2f %%%s" % (net, 1e3 * high, 100 * high / supply, label), (0, 0, 0))
    picture.write(path)


def main():
    parser = argparse.ArgumentParser(description="Pictures and figures of the static IR drop from the sign-off's ir folder")
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder (NET.voltage.csv, NET.current.csv)")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die and the taps")
    parser.add_argument("--out", required=True, help="folder for ir_NET.png")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="supply in V")
    parser.add_argument("--load", type=float, default=1.25, help="power at which the limit applies, over the run's")
    parser.add_argument("--limit", type=float, default=2.0, help="largest drop at that power, in percent")
    parser.add_argument("--step", type=float, default=4.0, help="um per pixel")
    parser.add_argument("--scaled", action="store_true", help="draw and report the drop at --load times the run's power")
    parser.add_argument("--tag", default="", help="added to the picture's name, ir_NET<tag>.png")
    parser.add_argument("--summary", help="JSON file for the worst drop of each net")
    parser.add_argument("--against", help="summary of another run, to which each worst drop is compared")
    arguments = parser.parse_args()
    factor = arguments.load if arguments.scaled else 1.0
    against = None
    if arguments.against:
        try:
            against = json.load(open(arguments.against))
        except (OSError, ValueError) as error:
            fail("cannot read the summary %s: %s" % (arguments.against, error))

    die, taps, uses = read_def(arguments.def_path, arguments.nets)
    print("ir_map: die %.2f by %.2f um" % (die[2] - die[0], die[3] - die[1]))
    os.makedirs(arguments.out, exist_ok=True)
    missed = []
    summary = {}
    if factor != 1.0:
        print("ir_map: drops scaled to %g times the run's power" % factor)
    for net in arguments.nets:
        # Read the pin voltages
        path = os.path.join(arguments.ir, net + ".voltage.csv")
        rows = read_rows(path, VOLTAGE_COLUMNS)
        volts = [number(row[5], path) for row in rows]
        if uses.get(net) not in ("POWER", "GROUND"):
            fail("%s is neither a power nor a ground net in %s" % (net, arguments.def_path))
        ground = uses[net] == "GROUND"
        nominal = 0.0 if ground else arguments.supply
        points = [(number(row[3], path), number(row[4], path), factor * abs(volt - nominal)) for row, volt in zip(rows, volts)]
        worst = max(range(len(points)), key=lambda index: points[index][2])
        low = min(point[2] for point in points)
        high = points[worst][2]
        mean = sum(point[2] for point in points) / len(points)
        print("ir_map: %s (%s): %d pins from %s" % (net, "ground" if ground else "power", len(points), path))

        # Read the segment currents
        path = os.path.join(arguments.ir, net + ".current.csv")
        segments = read_rows(path, CURRENT_COLUMNS)
        peak = max(segments, key=lambda row: abs(number(row[6], path)))
        grid = [[number(row[index], path) for index in (1, 2, 4, 5)] for row in segments
                if row[0] in GRID_LAYERS and row[0] == row[3]]
        print("ir_map: %s: %d segments, %d on %s, largest current %.3f mA on %s"
              % (net, len(segments), len(grid), " and ".join(GRID_LAYERS), 1e3 * abs(number(peak[6], path)), peak[0]))
        if not taps[net]:
            fail("%s has no pins in %s" % (net, arguments.def_path))
        print("ir_map: %s: %d taps" % (net, len(taps[net])))

        # Report the drop at this power and at the limit's
        row = rows[worst]
        share = 100 * high / arguments.supply
        scaled = share * arguments.load / factor
        verdict = "PASS" if scaled <= arguments.limit else "FAIL"
        print("ir_map: %s: drop %.3f to %.3f mV, mean %.3f mV" % (net, 1e3 * low, 1e3 * high, 1e3 * mean))
        print("ir_map: %s: worst %.3f mV = %.3f %% of %g V at %s (%s, %s)"
              % (net, 1e3 * high, share, arguments.supply, row[0].replace("\\", ""), row[3], row[4]))
        print("ir_map: %s: at %g times the power %.3f %% (at most %g %%) %s"
              % (net, arguments.load, scaled, arguments.limit, verdict))
        if verdict != "PASS":
            missed.append(net)
        summary[net] = {"worst_mv": 1e3 * high, "worst_pct": share, "at": row[0].replace("\\", ""),
                        "x_um": number(row[3], path), "y_um": number(row[4], path), "scale": factor}
        if against is not None:
            if net not in against or against[net].get("worst_mv", 0) <= 0:
                fail("%s has no worst drop in %s" % (net, arguments.against))
            other = against[net]["worst_mv"] / against[net].get("scale", 1.0) * factor
            print("ir_map: %s: worst %.3f mV against %.3f mV in the other run, ratio %.3f" % (net, 1e3 * high, other, 1e3 * high / other))
            summary[net]["ratio"] = 1e3 * high / other

        # Draw the map
        picture = os.path.join(arguments.out, "ir_%s%s.png" % (net, arguments.tag))
        draw(net, die, points, grid, taps[net], low, high, arguments.supply, arguments.step, picture,
             "  x%g" % factor if factor != 1.0 else "")
        print("ir_map: %s: wrote %s, %d kB" % (net, picture, (os.path.getsize(picture) + 1023) // 1024))
    if arguments.summary:
        with open(arguments.summary, "w") as stream:
            json.dump(summary, stream, indent=1)
        print("ir_map: wrote %s" % arguments.summary)
    if missed:
        fail("drop over %g %% on %s" % (arguments.limit, " ".join(missed)))
    print("ir_map: PASS")


if __name__ == "__main__":
    main()
