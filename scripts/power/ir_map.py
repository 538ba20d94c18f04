#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_map.py
# Static IR drop map from a PSM voltage file
# ------------------------------------------------------------------
# Usage: ir_map.py VOLTAGE_CSV OUT_PNG --outline NAME=X,Y,W,H ...
# A macro is a single row of the voltage file, so its outline is given
# with --outline and painted with that row's drop. Plain Python only,
# because the EDA image has no plotting package.

import argparse
import csv
import struct
import sys
import zlib

# ------------------------------------------------------------------
# Colour scale
# ------------------------------------------------------------------
RAMP = [
    (0.00, (48, 18, 59)),
    (0.15, (70, 107, 227)),
    (0.35, (41, 187, 236)),
    (0.50, (49, 242, 153)),
    (0.65, (162, 252, 60)),
    (0.80, (237, 208, 58)),
    (0.92, (251, 128, 34)),
    (1.00, (180, 4, 38)),
]
EMPTY = (40, 40, 40)
INK = (235, 235, 235)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


# ------------------------------------------------------------------
# Lettering, 5 x 7 glyphs
# ------------------------------------------------------------------
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
}


class Canvas:
    def __init__(self, width, height, fill):
        self.width = width
        self.height = height
        self.pixels = [list(fill) * width for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = rgb

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            row = self.pixels[y]
            for x in range(max(x0, 0), min(x1, self.width)):
                row[3 * x:3 * x + 3] = rgb

    def text(self, x, y, string, rgb, size=2):
        for char in string.upper():
            rows = GLYPHS.get(char, "").split()
            for row_index, bits in enumerate(rows):
                for col_index, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + col_index * size, y + row_index * size,
                                 x + (col_index + 1) * size, y + (row_index + 1) * size, rgb)
            x += 6 * size

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------
# Voltage file
# ------------------------------------------------------------------
def read_drops(path, supply):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            rows.append((row["Instance"], row["Terminal"], float(row["X location"]),
                         float(row["Y location"]), float(row["Voltage"])))
    if not rows:
        raise ValueError(f"{path}: no rows")

    # A ground net sits near 0 V and drops upwards.
    ground = sum(row[4] for row in rows) / len(rows) < supply / 2
    points = [(name, x, y, volts if ground else supply - volts) for name, _, x, y, volts in rows]
    return rows[0][1], points


def parse_outline(text):
    name, _, numbers = text.partition("=")
    values = [float(value) for value in numbers.split(",")]
    if not name or len(values) != 4:
        raise argparse.ArgumentTypeError(f"bad outline {text}, want NAME=X,Y,W,H")
    return name, values


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map")
    parser.add_argument("voltage_csv")
    parser.add_argument("out_png")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--die", type=float, nargs=2, default=(433.728, 262.44), metavar=("W", "H"))
    parser.add_argument("--scale", type=float, default=0.5, help="um per pixel")
    parser.add_argument("--outline", type=parse_outline, action="append", default=[])
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    net, points = read_drops(args.voltage_csv, args.supply)
    worst = max(points, key=lambda point: point[3])
    top_mv = max(worst[3] * 1000.0, 1e-3)

    # map area and legend strip
    margin = 10
    map_width = int(round(args.die[0] / args.scale))
    map_height = int(round(args.die[1] / args.scale))
    legend = 90
    canvas = Canvas(map_width + 2 * margin, map_height + 2 * margin + legend, (16, 16, 16))
    canvas.box(margin, margin, margin + map_width, margin + map_height, EMPTY)

    def to_pixel(x, y):
        return margin + int(x / args.scale), margin + map_height - 1 - int(y / args.scale)

    # macros first, cells over them
    by_name = {name: drop for name, _, _, drop in points}
    for name, (x, y, width, height) in args.outline:
        if name not in by_name:
            sys.exit(f"ir_map: {name} has no row in {args.voltage_csv}")
        x0, y1 = to_pixel(x, y)
        x1, y0 = to_pixel(x + width, y + height)
        canvas.box(x0, y0, x1 + 1, y1 + 1, colour(by_name[name] * 1000.0 / top_mv))
    outlined = {name for name, _ in args.outline}

    # each pixel keeps its worst cell
    worst_in_pixel = {}
    for name, x, y, drop in points:
        if name in outlined:
            continue
        key = to_pixel(x, y)
        if drop > worst_in_pixel.get(key, -1.0):
            worst_in_pixel[key] = drop
    for (px, py), drop in sorted(worst_in_pixel.items(), key=lambda item: item[1]):
        canvas.box(px - 1, py - 1, px + 2, py + 2, colour(drop * 1000.0 / top_mv))

    # worst node marker
    wx, wy = to_pixel(worst[1], worst[2])
    for step in range(-8, 9):
        canvas.put(wx + step, wy, INK)
        canvas.put(wx, wy + step, INK)

    # legend
    title = args.title or f"{net} DROP, MAX {top_mv:.1f} MV, {100.0 * worst[3] / args.supply:.2f}%"
    canvas.text(margin, margin + map_height + 10, title, INK)
    bar_y = margin + map_height + 34
    bar_width = map_width // 2
    for offset in range(bar_width):
        canvas.box(margin + offset, bar_y, margin + offset + 1, bar_y + 14, colour(offset / (bar_width - 1)))
    for tick in range(5):
        label = f"{top_mv * tick / 4:.1f}"
        x = margin + int((bar_width - 1) * tick / 4)
        canvas.box(x, bar_y + 14, x + 1, bar_y + 19, INK)
        canvas.text(max(x - 6 * len(label), 2), bar_y + 22, label, INK)
    canvas.text(margin + bar_width + 40, bar_y + 1, "MV", INK)

    canvas.write_png(args.out_png)
    print(f"{args.out_png}: {net} worst {top_mv:.2f} mV at ({worst[1]:.2f}, {worst[2]:.2f}) {worst[0]}")


if __name__ == "__main__":
    main()
