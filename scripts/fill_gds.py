#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_gds.py    Routed GDS with the fill shapes added
# ----------------------------------------------------------------------------
"""Adds the fill shapes of the router's list (layer name and corners in database units, one shape a line) to
a copy of the block's GDS, on the kit's filler datatype of each layer, so that the density can be measured
as the kit measures it. Exits 2 if an input cannot be read.
"""

import argparse
import collections
import sys

import klayout.db as kdb

GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILLER = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the block's routed GDS")
    parser.add_argument("--fill", required=True, help="the router's list of fill shapes")
    parser.add_argument("--def-units", type=int, default=1000, help="database units per um of the list")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"fill_gds: cannot run: {arguments.gds}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"fill_gds: cannot run: {arguments.gds} has {len(tops)} top cells")
        return 2
    top = tops[0]
    scale = 1.0 / (arguments.def_units * layout.dbu)

    counts = collections.Counter()
    try:
        with open(arguments.fill) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 5 or fields[0] not in GDS_LAYERS:
                    raise ValueError(f"line {number} is not a fill shape: {line.strip()}")
                left, bottom, right, top_edge = (round(int(value) * scale) for value in fields[1:])
                top.shapes(layout.layer(GDS_LAYERS[fields[0]], FILLER)).insert(kdb.Box(left, bottom, right, top_edge))
                counts[fields[0]] += 1
    except (OSError, ValueError) as error:
        print(f"fill_gds: cannot run: {arguments.fill}: {error}")
        return 2
    if not counts:
        print(f"fill_gds: cannot run: no fill shape in {arguments.fill}")
        return 2

    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(arguments.out, options)
    for name in GDS_LAYERS:
        print(f"fill_gds: {name:<9} {counts[name]:>7} shapes on {GDS_LAYERS[name]}/{FILLER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
