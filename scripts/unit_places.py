#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_places.py    Where each unit's registers lie in a placed DEF
# ----------------------------------------------------------------------------

"""Prints, for each unit, the count of its named cells (registers and the cells that synthesis kept a name for)
and the 10th, 50th and 90th percentiles of their x and y in um, ordered west to east by the median."""

import argparse
import re
import sys

# Units below the top level that the band is read by
SPLIT = {"u_fft": ("u_store", "u_ctrl", "g_butterfly[0]", "g_butterfly[1]"), "u_former": ("g_staging",)}


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    for inner in SPLIT.get(parts[0], ()):
        if parts[1].startswith(inner):
            return f"{parts[0]}.{inner}"
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        print(f"unit_places: {arguments.def_file} has no UNITS or COMPONENTS", file=sys.stderr)
        return 2
    scale = int(units.group(1))

    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        name, master = match.group(1), match.group(2)
        unit = unit_of(name)
        if unit is None or master.startswith("RM_"):
            continue
        places.setdefault(unit, []).append((int(match.group(3)) / scale, int(match.group(4)) / scale))
    if not places:
        print(f"unit_places: {arguments.def_file} places no named cell of a unit", file=sys.stderr)
        return 2

    def share(values, fraction):
        values = sorted(values)
        return values[int(fraction * (len(values) - 1))]

    print(f"{'unit':<22} {'cells':>6} {'x10':>6} {'x50':>6} {'x90':>6} {'y10':>6} {'y50':>6} {'y90':>6}")
    for unit, points in sorted(places.items(), key=lambda item: share([x for x, _ in item[1]], 0.5)):
        xs, ys = [x for x, _ in points], [y for _, y in points]
        print(f"{unit:<22} {len(points):6d} " + " ".join(f"{share(values, fraction):6.0f}"
              for values in (xs, ys) for fraction in (0.1, 0.5, 0.9)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
