#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density_cases.py    Known layouts for the density self-test
# ----------------------------------------------------------------------------
"""Writes three layouts of a 1600 x 1200 um die with no boundary layer.

stripes.gds has 10 um stripes at a 20 um pitch on Activ, GatPoly and Metal1 to Metal4, so every layer
drawn is at 50% over the die and in every window. dense.gds adds a solid Metal2 square over the window
at the origin. bare.gds leaves Metal1 out.
"""

import argparse
import os

import klayout.db as kdb

DRAWN = [(1, 0), (5, 0), (8, 0), (10, 0), (30, 0), (50, 0)]
WIDTH, HEIGHT, STRIPE, PITCH = 1600.0, 1200.0, 10.0, 20.0


def write(path, layers, solid=None):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("afft")
    for layer, datatype in layers:
        shapes = top.shapes(layout.layer(layer, datatype))
        x = 0.0
        while x < WIDTH:
            shapes.insert(kdb.DBox(x, 0, x + STRIPE, HEIGHT))
            x += PITCH
    if solid:
        (layer, datatype), box = solid
        top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    write(os.path.join(arguments.folder, "stripes.gds"), DRAWN)
    write(os.path.join(arguments.folder, "dense.gds"), DRAWN, ((10, 0), kdb.DBox(0, 0, 800, 800)))
    write(os.path.join(arguments.folder, "bare.gds"), [layer for layer in DRAWN if layer != (8, 0)])


if __name__ == "__main__":
    main()
