#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layer_density.py    Layer densities of a block's GDS
# ----------------------------------------------------------------------------
"""Measures the density of each layer over the die and over density windows.

Exits 1 if a layer exceeds a maximum of the kit's density rules, and 2 if the GDS cannot be read or
holds no die boundary or no shape on a layer that every routed block draws. Minimum densities are
reported but not held, because fill can only add metal.
"""

import argparse
import math
import os
import sys

import klayout.db as kdb


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Layers and limits
# ----------------------------------------------------------------------------

# Material of a layer is its drawing plus its filler, less its slits, as in the kit's density rules.
# Limits are fractions: global minimum and maximum, window minimum and maximum (None where the kit has
# no rule).
LAYERS = [
    # name        GDS   global min, max   window min, max  drawn by every block
    ("Activ",      1,   0.35, 0.55,       0.25, 0.65,      True),
    ("GatPoly",    5,   0.15, None,       None, None,      True),
    ("Metal1",     8,   0.35, 0.60,       0.25, 0.75,      True),
    ("Metal2",    10,   0.35, 0.60,       0.25, 0.75,      True),
    ("Metal3",    30,   0.35, 0.60,       0.25, 0.75,      True),
    ("Metal4",    50,   0.35, 0.60,       0.25, 0.75,      True),
    ("Metal5",    67,   0.35, 0.60,       0.25, 0.75,      False),
    ("TopMetal1", 126,  0.25, 0.70,       None, None,      False),
    ("TopMetal2", 134,  0.25, 0.70,       None, None,      False),
]
DRAWING, MASK, FILLER, SLIT = 0, 20, 22, 24
BOUNDARY = (189, 0)

WINDOW_UM = 800.0
STEP_UM = 400.0


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Layers are merged in the cell hierarchy, which is several times faster than flat on a block of this
# size
def layer_region(layout, top, layer, datatype, store):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index), store)


def material(layout, top, name, layer, store):
    region = layer_region(layout, top, layer, DRAWING, store) + layer_region(layout, top, layer, FILLER, store)
    if name == "Activ":
        region += layer_region(layout, top, layer, MASK, store)
    region = region.merged()
    slits = layer_region(layout, top, layer, SLIT, store)
    if not slits.is_empty():
        region -= slits
    return region


def die_box(layout, top, size):
    """The boundary layer's rectangle, or else the die of the given size at the origin."""
    boundary = kdb.Region(top.begin_shapes_rec(layout.find_layer(*BOUNDARY))) \
        if layout.find_layer(*BOUNDARY) is not None else kdb.Region()
    if not boundary.is_empty():
        if boundary.count() != 1 or not boundary.is_box():
            raise Unreadable("the die boundary is not one rectangle")
        return boundary.bbox()
    if size is None:
        raise Unreadable(f"no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]} and no --die")
    die = kdb.DBox(0, 0, *size).to_itype(layout.dbu)
    if not top.bbox().inside(die):
        raise Unreadable(f"the layout's extent {top.dbbox()} exceeds the die of {size[0]} x {size[1]} um")
    return die


def starts(low, high, size, step):
    """Window origins along one axis; the last window lies on the far edge."""
    if high - low <= size:
        return [low]
    count = 1 + math.floor((high - low - size) / step)
    origins = [low + index * step for index in range(count)]
    if origins[-1] + size < high:
        origins.append(high - size)
    return origins


def windows(die, dbu):
    size = round(WINDOW_UM / dbu)
    step = round(STEP_UM / dbu)
    boxes = []
    for y in starts(die.bottom, die.top, size, step):
        for x in starts(die.left, die.right, size, step):
            boxes.append(kdb.Box(x, y, min(x + size, die.right), min(y + size, die.top)))
    return boxes


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

def measure(path, size, threads):
    if not os.path.isfile(path):
        raise Unreadable(f"no GDS {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    die = die_box(layout, top, size)
    die_area = die.area()
    boxes = windows(die, dbu)
    store = kdb.DeepShapeStore()
    store.threads = threads

    rows = []
    for name, layer, global_min, global_max, window_min, window_max, always in LAYERS:
        region = material(layout, top, name, layer, store)
        if region.is_empty() and always:
            raise Unreadable(f"{path}: no shape on {name} ({layer}/0)")
        densities = [(region.area(box) / box.area(), box) for box in boxes]
        low = min(densities, key=lambda item: item[0])
        high = max(densities, key=lambda item: item[0])
        rows.append({
            "name": name, "layer": layer, "whole": region.area() / die_area,
            "low": low[0], "low_box": low[1].to_dtype(dbu), "high": high[0], "high_box": high[1].to_dtype(dbu),
            "limits": (global_min, global_max, window_min, window_max),
        })
    return top.name, die, dbu, len(boxes), rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def percent(value):
    return "-" if value is None else f"{100 * value:.1f}"


def window_text(box):
    return f"({box.left:.0f}, {box.bottom:.0f})"


def misses(row):
    global_min, global_max, window_min, window_max = row["limits"]
    found = []
    if global_max is not None and row["whole"] > global_max:
        found.append(f"{row['name']} is {percent(row['whole'])}% over the die, above the maximum of "
                     f"{percent(global_max)}%")
    if window_max is not None and row["high"] > window_max:
        found.append(f"{row['name']} is {percent(row['high'])}% in the window at {window_text(row['high_box'])}, "
                     f"above the maximum of {percent(window_max)}%")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the block's GDS")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, for a GDS without a boundary layer; the die lies at the origin")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--out", help="report file, written as well as printed")
    arguments = parser.parse_args()

    try:
        top, die, dbu, count, rows = measure(arguments.gds, arguments.die, arguments.threads)
    except Unreadable as error:
        print(f"layer_density: cannot run: {error}")
        return 2

    lines = [
        f"Layer density of {top} in {os.path.basename(arguments.gds)}, generated by scripts/layer_density.py",
        f"Die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um; {count} windows of {WINDOW_UM:.0f} x "
        f"{WINDOW_UM:.0f} um at a step of {STEP_UM:.0f} um, the last of each row and column on the die edge",
        "Densities and limits in percent; a window is named by its lower left corner in um",
        "",
        f"{'layer':<10} {'GDS':>4} {'die':>6} {'window min':>11} {'at':>14} {'window max':>11} {'at':>14}"
        f" {'global limits':>14} {'window limits':>14}",
    ]
    found = []
    for row in rows:
        global_min, global_max, window_min, window_max = row["limits"]
        lines.append(
            f"{row['name']:<10} {row['layer']:>4} {percent(row['whole']):>6} {percent(row['low']):>11} "
            f"{window_text(row['low_box']):>14} {percent(row['high']):>11} {window_text(row['high_box']):>14} "
            f"{percent(global_min) + ' to ' + percent(global_max):>14} {percent(window_min) + ' to ' + percent(window_max):>14}")
        found += misses(row)
    lines.append("")
    if found:
        lines += [f"FAIL {miss}" for miss in found]
        lines.append(f"layer_density: {len(found)} maximum densities exceeded")
    else:
        lines.append("layer_density: no layer exceeds a maximum density; minimum densities are left to the fill")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
