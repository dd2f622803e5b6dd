#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py    Routing demand map from global routing guides
# ----------------------------------------------------------------------------

"""Draws the global routes' demand against the adjusted track capacity, gcell by gcell, as a PNG, with the
router's overflowing gcell edges marked and the macros outlined, and prints the figures by layer."""

import argparse
import re
import struct
import sys
import zlib

# Preferred direction of each routing layer of the kit, and its track pitch in um
DIRECTIONS = {"Metal1": "H", "Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}


def read_guides(path):
    """Each guide rectangle in DEF units with its layer."""
    guides = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[4] in DIRECTIONS:
                guides.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
            elif len(fields) == 5:
                raise ValueError(f"{path}: guide on unknown layer {fields[4]}")
    return guides


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    macros = [(int(x), int(y), orient) for x, y, orient in
              re.findall(r"^\s*- \S+ RM_\S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)]
    return int(units.group(1)), tuple(int(value) for value in die.groups()), macros


def read_overflow(path, scale):
    """Centres of the gcell edges that the router reports over their adjusted capacity, in DEF units."""
    points = []
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read()):
        x1, y1, x2, y2 = (float(value) * scale for value in match.groups())
        points.append(((x1 + x2) / 2, (y1 + y2) / 2))
    return points


def colour(ratio):
    """Blue through green and yellow to red up to the capacity, magenta over it."""
    if ratio > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 90, 200)), (0.6, (40, 180, 90)), (0.8, (240, 220, 40)), (1.0, (230, 40, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the layout, for its die and macros")
    parser.add_argument("--overflow", required=True, help="the router's congestion report")
    parser.add_argument("--adjustments", required=True, help="LAYER SHARE pairs, as the flow's settings give them")
    parser.add_argument("--pitch", type=float, nargs=2, required=True, metavar=("X", "Y"), help="track pitches in um")
    parser.add_argument("--macro-lef", required=True, help="the macro's LEF view, for its size")
    parser.add_argument("--pixels", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        guides = read_guides(arguments.guides)
        scale, die, macros = read_def(arguments.def_file)
        overflow = read_overflow(arguments.overflow, scale)
        macro_size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(arguments.macro_lef).read(), re.M)
        if not macro_size:
            raise ValueError(f"{arguments.macro_lef}: no SIZE")
    except (OSError, ValueError) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 2
    if not guides:
        print(f"congestion_map: {arguments.guides} holds no guide", file=sys.stderr)
        return 2
    fields = arguments.adjustments.split()
    adjustments = dict(zip(fields[0::2], (float(value) for value in fields[1::2])))

    # The gcell is the smallest guide side
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in guides)
    columns = -(-(die[2] - die[0]) // gcell)
    rows = -(-(die[3] - die[1]) // gcell)
    demand = {direction: [0] * (columns * rows) for direction in "HV"}
    used = {}
    # A guide's wire crosses the gcell edges along its layer's direction; a guide of one gcell along it is a
    # pin or via access and crosses none. The edge east of (or north of) a gcell counts for that gcell.
    for x1, y1, x2, y2, layer in guides:
        direction = DIRECTIONS[layer]
        used[layer] = used.get(layer, 0)
        first_row, last_row = (y1 - die[1]) // gcell, min(rows, -(-(y2 - die[1]) // gcell))
        first_column, last_column = (x1 - die[0]) // gcell, min(columns, -(-(x2 - die[0]) // gcell))
        if direction == "H":
            last_column -= 1
        else:
            last_row -= 1
        for row in range(first_row, last_row):
            for column in range(first_column, last_column):
                demand[direction][row * columns + column] += 1
                used[layer] += 1

    # Tracks a gcell holds on each direction, after the share that global routing leaves free
    size = gcell / scale
    capacity = {"H": 0.0, "V": 0.0}
    for layer, direction in DIRECTIONS.items():
        if layer in adjustments:
            pitch = arguments.pitch[1] if direction == "H" else arguments.pitch[0]
            capacity[direction] += int(size / pitch) * (1 - adjustments[layer])

    macro_width, macro_height = (round(float(value) * scale) for value in macro_size.groups())
    macro_boxes = [(x, y, x + macro_width, y + macro_height)
                   for x, y, _ in macros]

    def in_macro(column, row):
        x, y = die[0] + (column + 0.5) * gcell, die[1] + (row + 0.5) * gcell
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macro_boxes)

    ratios = [max(demand["H"][index] / capacity["H"], demand["V"][index] / capacity["V"])
              for index in range(columns * rows)]
    band = [ratios[row * columns + column] for row in range(rows) for column in range(columns)
            if not in_macro(column, row)]
    band.sort()

    pixel = arguments.pixels
    width, height = columns * pixel, rows * pixel
    pixels = [(0, 0, 0)] * (width * height)
    for row in range(rows):
        for column in range(columns):
            value = colour(ratios[row * columns + column])
            if in_macro(column, row):
                value = tuple(round(0.35 * channel + 0.65 * 110) for channel in value)
            for dy in range(pixel):
                start = (height - 1 - (row * pixel + dy)) * width + column * pixel
                pixels[start:start + pixel] = [value] * pixel
    for x, y in overflow:
        column, row = int((x - die[0]) // gcell), int((y - die[1]) // gcell)
        for dy in range(-pixel, 2 * pixel):
            for dx in range(-pixel, 2 * pixel):
                px, py = column * pixel + dx, height - 1 - (row * pixel + dy)
                if 0 <= px < width and 0 <= py < height:
                    pixels[py * width + px] = (255, 255, 255)
    write_png(arguments.out, pixels, width, height)

    print(f"congestion map: {columns} x {rows} gcells of {size:.2f} um, {len(guides)} guides")
    print(f"congestion map: adjusted tracks a gcell, {capacity['H']:.1f} across and {capacity['V']:.1f} up")
    for layer in DIRECTIONS:
        if layer in used:
            print(f"congestion map: {layer} guides cross {used[layer]} gcell edges")
    print(f"congestion map: outside the macros, demand over adjusted capacity: median {band[len(band) // 2]:.2f}, "
          f"95th percentile {band[int(0.95 * len(band))]:.2f}, highest {band[-1]:.2f}, "
          f"{sum(1 for ratio in band if ratio > 1.0)} gcells over 1")
    print(f"congestion map: {len(overflow)} gcell edges over their adjusted capacity in the router's report")
    print(f"congestion map: wrote {arguments.out} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
