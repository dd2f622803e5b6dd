#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_places.py    Signal pin shapes of a routed DEF as a table
# ----------------------------------------------------------------------------

"""Writes the name, layer and absolute rectangle (in DEF units) of every signal pin of a DEF, in the DEF's
order, for a layout that must keep another's pins.

For a layout of another height (--height), the north pins keep their x and their place on the north edge,
the south pins stay as they are, and the west pins keep their order from south to north, spread at
--west-pitch about the centre of the band --west-band."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the table is taken from, for its header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=float, help="the new die's height in um")
    parser.add_argument("--west-band", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="the band of the new die that the west pins take, in um")
    parser.add_argument("--west-pitch", type=float, help="pitch of the west pins in um, a multiple of the track pitch")
    arguments = parser.parse_args()
    moved = [arguments.height, arguments.west_band, arguments.west_pitch]
    if any(value is not None for value in moved) and not all(value is not None for value in moved):
        print("pin_places: --height, --west-band and --west-pitch go together", file=sys.stderr)
        return 2

    text = open(arguments.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        print(f"pin_places: {arguments.def_file} has no UNITS or PINS section", file=sys.stderr)
        return 2

    rows = []
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place or place.group(3) != "N":
            print(f"pin_places: pin {name} is not one shape placed north", file=sys.stderr)
            return 2
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        rows.append((name, layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    if not rows:
        print(f"pin_places: {arguments.def_file} has no signal pin", file=sys.stderr)
        return 2

    scale = int(units.group(1))
    header = ""
    if arguments.height is not None:
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not die:
            print(f"pin_places: {arguments.def_file} has no DIEAREA", file=sys.stderr)
            return 2
        x0, y0, x1, y1 = (int(value) for value in die.groups())
        shift = round(arguments.height * scale) - (y1 - y0)
        west = sorted((row for row in rows if row[2] == x0), key=lambda row: row[3])
        north = [row for row in rows if row[5] == y1]
        south = [row for row in rows if row[3] == y0]
        if len(west) + len(north) + len(south) != len(rows):
            print("pin_places: a pin lies on none or on two of the west, north and south edges", file=sys.stderr)
            return 2
        low, high = (round(value * scale) for value in arguments.west_band)
        pitch = round(arguments.west_pitch * scale)
        span = pitch * (len(west) - 1)
        if span > high - low:
            print(f"pin_places: {len(west)} west pins at {arguments.west_pitch} um need {span / scale} um, "
                  f"more than the band's {(high - low) / scale} um", file=sys.stderr)
            return 2
        # The first centre lies on the track grid of the pitch, so that every centre does
        first = (low + high - span) // 2
        first -= first % pitch
        order = {row[0]: index for index, row in enumerate(west)}
        placed = []
        for row in rows:
            name, layer, px1, py1, px2, py2 = row
            if name in order:
                centre = first + order[name] * pitch
                half = (py2 - py1) // 2
                placed.append((name, layer, px1, centre - half, px2, centre + half))
            elif row in north:
                placed.append((name, layer, px1, py1 + shift, px2, py2 + shift))
            else:
                placed.append(row)
        rows = placed
        header = (f"# For a die {arguments.height:.2f} um high: north pins {shift / scale:+.2f} um in y, south pins "
                  f"as they are, {len(west)} west pins in their order every {arguments.west_pitch} um from "
                  f"{first / scale:.2f} um\n")

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/pin_places.py from {arguments.source}: signal pins in DEF units "
                  f"({units.group(1)} a micron)\n")
        out.write(header)
        out.write("# pin layer x1 y1 x2 y2\n")
        for row in rows:
            out.write("{} {} {} {} {} {}\n".format(*row))
    print(f"pin_places: {len(rows)} signal pins from {arguments.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
