#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_rules.py    Router fill rules from the kit's rule values
# ----------------------------------------------------------------------------
"""Writes the rules of the router's density_fill from the values of the kit's DRC rule deck.

Metal1 to Metal5 take the kit's fill shape, followed by smaller shapes down to the kit's least fill width.
TopMetal1 and TopMetal2 take their own shape. On every layer the shapes lie at the space between fill shapes
of the kit's settings and at its least space from the layer's own metal. Exits 2 if a value is missing from
the kit's file.
"""

import argparse
import json
import sys

# The kit's deck states the least Metal(n) fill width (M1Fil.a1 to M5Fil.a1) in its rule text only, not
# among the values of its settings file
LEAST_METAL_FILL_UM = 1.0

# name, GDS layer, prefix of the kit's values
LAYERS = [
    ("Metal1",      8, "MFil"),
    ("Metal2",     10, "MFil"),
    ("Metal3",     30, "MFil"),
    ("Metal4",     50, "MFil"),
    ("Metal5",     67, "MFil"),
    ("TopMetal1", 126, "TM1Fil"),
    ("TopMetal2", 134, "TM2Fil"),
]
FILLER_DATATYPE = 22


def layer_rules(name, layer, prefix, values):
    def value(key):
        full = f"{prefix}_{key}"
        if full not in values:
            raise KeyError(full)
        return float(values[full])

    long_side, short_side = value("size_x"), value("size_y")
    shapes = [(long_side, short_side)]
    if prefix == "MFil":
        # Gaps between wires that the kit's shape cannot use take its 2 um width at 2 um long, then strips of the
        # least width at 5, 2 and 1 um long. The narrow-slot derivative's crowded band leaves most of its free
        # Metal2 in gaps between pin wires that only such strips fill well.
        least = LEAST_METAL_FILL_UM
        shapes += [(short_side, short_side), (long_side, least), (2 * least, least), (least, least)]

    # Fill shapes lie at the fill space of the kit's settings (MFil_b, 0.6 um on Metal(n)) and not at its
    # default fill pitch (MFil_space, 1.2 um), which left Metal2 and Metal3 of afft_150 at 34.6% and 34.9%
    rules = {
        "layer": layer,
        "datatype": 0,
        "name": name,
        "space_to_outline": 0,
        "non-opc": {
            "datatype": FILLER_DATATYPE,
            "width": [shape[0] for shape in shapes],
            "height": [shape[1] for shape in shapes],
            "space_to_fill": value("b"),
            "space_to_non_fill": value("c"),
        },
    }
    return rules, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's rule values (sg13g2_tech_default.json)")
    parser.add_argument("--out", required=True, help="rules for density_fill")
    arguments = parser.parse_args()

    try:
        with open(arguments.kit) as handle:
            values = json.load(handle)["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"fill_rules: cannot run: {arguments.kit}: {error}")
        return 2

    layers = {}
    for name, layer, prefix in LAYERS:
        try:
            layers[name], shapes = layer_rules(name, layer, prefix, values)
        except KeyError as error:
            print(f"fill_rules: cannot run: no value {error} in {arguments.kit}")
            return 2
        fill = layers[name]["non-opc"]
        print(f"fill_rules: {name:<9} shapes {', '.join(f'{w:g} x {h:g}' for w, h in shapes)} um, "
              f"{fill['space_to_fill']:g} um apart, {fill['space_to_non_fill']:g} um from metal")

    with open(arguments.out, "w") as handle:
        json.dump({"layers": layers}, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
