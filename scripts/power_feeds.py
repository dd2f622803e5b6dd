#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_feeds.py    Supply feed points of the block for the IR-drop check
# ----------------------------------------------------------------------------
"""Writes the sign-off [power] table of the block from its final DEF.

The parent's supply straps on the layer above the block's straps are taken at a pitch for each rail
(100 um unless --pitch gives another), the two rails alternating, and a feed point lies wherever a parent strap crosses a block strap
of its own net. The parent straps run across the block's straps. The first strap of each rail lies a fraction of the pitch
(--offsets, a quarter and three quarters by default) from the die's lower or left edge. Exits 1 if a rail has no
parent strap on the die or a block strap of a rail meets none, and 2 if the DEF or the arguments cannot be used;
no file is written then.
"""

import argparse
import os
import re
import sys

RAIL_PITCH_UM = 100.0
RAIL_OFFSETS = [0.25, 0.75]


def straps(def_path, layer):
    """Per supply net the block's straps on the layer, as (x or y, low, high, upright) in um."""
    if not os.path.exists(def_path):
        raise ValueError(f"no DEF {def_path}")
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not special:
        raise ValueError(f"{def_path}: no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    found = {}
    for entry in special.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        for x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
            if x0 == x1:
                found.setdefault(name.group(1), []).append((x0, min(y0, y1), max(y0, y1), True))
            else:
                found.setdefault(name.group(1), []).append((y0, min(x0, x1), max(x0, x1), False))
    return found, tuple(int(value) / scale for value in die.groups())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", required=True, help="the block's top supply layer")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], help="the two rails, in their order of the pitch")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--pitch", type=float, default=RAIL_PITCH_UM, help="pitch of each rail's parent straps, um")
    parser.add_argument("--offsets", nargs=2, type=float, default=RAIL_OFFSETS,
                        help="first parent strap of each rail from the die's edge, as fractions of the pitch")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not arguments.pitch > 0 or not all(0 <= offset < 1 for offset in arguments.offsets):
        print(f"power_feeds: cannot run: the pitch must be above 0 and the offsets from 0 to below 1, not "
              f"{arguments.pitch:g} um and {' '.join(f'{offset:g}' for offset in arguments.offsets)}")
        return 2

    try:
        found, die = straps(arguments.def_file, arguments.layer)
    except ValueError as error:
        print(f"power_feeds: cannot run: {error}")
        return 2

    # Parent straps of each rail from its offset on, every pitch, as far as the die's far edge
    upright = {flag for net in arguments.nets for _, _, _, flag in found.get(net, [])}
    if len(upright) != 1:
        print(f"power_feeds: the {arguments.layer} straps do not all run one way")
        return 1
    upright = upright.pop()
    direction = "horizontally" if upright else "vertically"
    across = (die[1], die[3]) if upright else (die[0], die[2])
    points = {}
    for offset, net in zip(arguments.offsets, arguments.nets):
        rows = []
        place = across[0] + offset * arguments.pitch
        while place <= across[1]:
            rows.append(place)
            place += arguments.pitch
        if not rows:
            print(f"power_feeds: no parent strap of {net} on the die: the first lies at {offset * arguments.pitch:g} um, "
                  f"beyond the die's {across[1] - across[0]:g} um, at a pitch of {arguments.pitch:g} um")
            return 1
        if not found.get(net):
            print(f"power_feeds: {net} has no {arguments.layer} strap")
            return 1

        # A block strap that no parent strap crosses has no feed of its own
        points[net] = []
        for position, low, high, _ in found[net]:
            crossed = [place for place in rows if low <= place <= high]
            if not crossed:
                print(f"power_feeds: the {arguments.layer} strap of {net} at {position:g} um, from {low:g} to {high:g} um, "
                      f"meets no parent strap")
                return 1
            for place in crossed:
                x, y = (position, place) if upright else (place, position)
                points[net].append((round(x, 3), round(y, 3)))

    lines = [
        "# " + "-" * 76,
        f"# {os.path.basename(arguments.out)}    Supply feed points of the afft block",
        "# " + "-" * 76,
        "",
        f"# Generated by scripts/power_feeds.py from {os.path.basename(arguments.def_file)}; do not edit.",
        f"# A point lies wherever a parent strap crosses a {arguments.layer} strap of its own net. The parent straps",
        f"# run {direction}, across the block's, {arguments.pitch:g} um apart for each rail, {arguments.nets[0]} from",
        f"# {arguments.offsets[0] * arguments.pitch:g} um and {arguments.nets[1]} from "
        f"{arguments.offsets[1] * arguments.pitch:g} um off the die's edge.",
        "",
        "[power]",
        f'mode = "{arguments.mode}"',
    ]
    for net in arguments.nets:
        entries = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in sorted(points[net]))
        lines.append(f"sources.{net} = [{entries}]")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"power_feeds: {arguments.out}, " + ", ".join(f"{net} {len(points[net])} points" for net in arguments.nets))
    return 0


if __name__ == "__main__":
    sys.exit(main())
