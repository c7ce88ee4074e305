#!/usr/bin/env python3
# Static IR-drop map of one rail from the sign-off ir check's voltage CSV
import argparse
import math
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
MINIMUM_WIDTH = 400
EMPTY = (215, 215, 215)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# navy at no drop, red at full scale
COLORS = np.array([
    (25, 35, 110),
    (30, 115, 200),
    (60, 180, 110),
    (240, 205, 40),
    (200, 30, 30),
], dtype=float)

GLYPHS = {
    "0": ["###", "#.#", "#.#", "#.#", "###"],
    "1": [".#.", "##.", ".#.", ".#.", "###"],
    "2": ["###", "..#", "###", "#..", "###"],
    "3": ["###", "..#", "###", "..#", "###"],
    "4": ["#.#", "#.#", "###", "..#", "..#"],
    "5": ["###", "#..", "###", "..#", "###"],
    "6": ["###", "#..", "###", "#.#", "###"],
    "7": ["###", "..#", "..#", "..#", "..#"],
    "8": ["###", "#.#", "###", "#.#", "###"],
    "9": ["###", "#.#", "###", "..#", "###"],
    ".": [".", ".", ".", ".", "#"],
    "%": ["##..#", "##.#.", "..#..", ".#.##", "#..##"],
}


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_voltages(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    lines = text.split("\n")
    if lines[0] != HEADER:
        fail(f"{path}: unknown header '{lines[0][:80]}'")

    # The tool ends every row with a newline. A file without one was cut
    # short, and its last row can still parse as a smaller number.
    if lines[-1] != "":
        fail(f"{path}: line {len(lines)}: no line end, file cut short")
    rows = lines[1:-1]
    if not rows:
        fail(f"{path}: no rows")

    names = []
    points = np.empty((len(rows), 3))
    for index, row in enumerate(rows):
        fields = row.split(",")
        try:
            if len(fields) != 6:
                raise ValueError
            points[index] = float(fields[3]), float(fields[4]), float(fields[5])
            names.append(fields[0])
        except ValueError:
            fail(f"{path}: line {index + 2}: can't read '{row[:80]}'")
    if not np.isfinite(points).all():
        fail(f"{path}: a coordinate or voltage is not a number")
    return names, points


def color_scale(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(COLORS) - 1)
    lower = np.minimum(position.astype(int), len(COLORS) - 2)
    weight = (position - lower)[..., None]
    return (COLORS[lower] * (1 - weight) + COLORS[lower + 1] * weight).round().astype(np.uint8)


def draw_text(image, text, left, top, size):
    for character in text:
        glyph = GLYPHS[character]
        for row, pattern in enumerate(glyph):
            for column, mark in enumerate(pattern):
                if mark == "#":
                    y = top + row * size
                    x = left + column * size
                    image[y:y + size, x:x + size] = INK
        left += (len(glyph[0]) + 1) * size


def text_width(text, size):
    return sum((len(GLYPHS[character][0]) + 1) * size for character in text) - size


def write_png(path, image):
    height, width, _ = image.shape
    raw = np.zeros((height, width * 3 + 1), dtype=np.uint8)
    raw[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a static IR-drop map as a PNG.")
    parser.add_argument("csv", help="RAIL.voltage.csv from the sign-off ir check")
    parser.add_argument("png")
    parser.add_argument("--rail", help="rail name, by default from the file name")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--full-scale", type=float, default=3.0, help="top of the colour scale in percent of the supply")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    arguments = parser.parse_args()

    rail = arguments.rail or Path(arguments.csv).name.split(".")[0]
    if rail.upper().startswith(("VSS", "GND")):
        ground = True
    elif rail.upper().startswith("VDD"):
        ground = False
    else:
        fail(f"rail {rail} is neither VDD nor VSS, give --rail")

    names, points = read_voltages(arguments.csv)
    x, y, volts = points.T
    drop = volts if ground else arguments.supply - volts
    worst = int(np.argmax(drop))

    # Bins
    # The grid spans the pins that were read. At the top level a tile is a
    # single row at its centre (its own supply node), so its area stays empty.
    size = arguments.bin
    left, bottom = x.min(), y.min()
    columns = max(1, math.ceil((x.max() - left) / size))
    rows = max(1, math.ceil((y.max() - bottom) / size))
    column = np.minimum(((x - left) / size).astype(int), columns - 1)
    row = np.minimum(((y - bottom) / size).astype(int), rows - 1)
    flat = (rows - 1 - row) * columns + column
    binned = np.full(rows * columns, -np.inf)
    np.maximum.at(binned, flat, drop)
    binned = binned.reshape(rows, columns)

    # Map
    full_scale = arguments.full_scale / 100 * arguments.supply
    shades = color_scale(binned / full_scale)
    shades[np.isneginf(binned)] = EMPTY
    scale = max(1, math.ceil(MINIMUM_WIDTH / columns))
    picture = shades.repeat(scale, axis=0).repeat(scale, axis=1)
    width = picture.shape[1]

    # Worst point, boxed
    worst_x = int((column[worst] + 0.5) * scale)
    worst_y = int((rows - 1 - row[worst] + 0.5) * scale)
    radius = max(4, scale * 2)
    box_left, box_right = max(0, worst_x - radius), min(width - 1, worst_x + radius)
    box_top, box_bottom = max(0, worst_y - radius), min(picture.shape[0] - 1, worst_y + radius)
    picture[box_top:box_bottom + 1, [box_left, box_right]] = INK
    picture[[box_top, box_bottom], box_left:box_right + 1] = INK

    # Colour bar
    margin, bar, tick, font = 6, 8, 3, 2
    height = picture.shape[0] + margin + bar + tick + 2 + 5 * font + margin
    image = np.full((height, width + 2 * margin, 3), BACKGROUND, dtype=np.uint8)
    image[margin:margin + picture.shape[0], margin:margin + width] = picture
    bar_top = margin + picture.shape[0] + margin
    image[bar_top:bar_top + bar, margin:margin + width] = color_scale(np.linspace(0, 1, width))[None, :, :]

    step = next(value for value in (0.1, 0.2, 0.25, 0.5, 1, 2, 5, 10, 20, 50)
                if arguments.full_scale / value <= 6)
    values = np.arange(0, arguments.full_scale + step / 2, step)
    for number, value in enumerate(values):
        position = margin + min(width - 1, round(value / arguments.full_scale * (width - 1)))
        image[bar_top + bar:bar_top + bar + tick, position] = INK
        label = f"{value:g}" + ("%" if number == len(values) - 1 else "")
        label_left = position - text_width(label, font) // 2
        label_left = min(max(label_left, 0), image.shape[1] - text_width(label, font))
        draw_text(image, label, label_left, bar_top + bar + tick + 2, font)

    write_png(arguments.png, image)

    print(f"{rail}: {len(drop)} points, worst drop {drop[worst] * 1000:.2f} mV "
          f"({drop[worst] / arguments.supply * 100:.2f}% of {arguments.supply:g} V) "
          f"at {names[worst]} ({x[worst]:.2f}, {y[worst]:.2f}) um, {size:g} um bins")


if __name__ == "__main__":
    main()
