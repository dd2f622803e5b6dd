#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py    Design description of a patched revision copy
# ----------------------------------------------------------------------------

"""Rewrites the design description of a revision copy under build/ so that every path in it points into the
copy, and every bench run reads the copy's vectors. Sign-off reads paths from the project's root."""

import argparse
import json
import os
import re
import sys


def read_periods(path):
    """The 'set NAME_period VALUE' lines of a clock file, as numbers."""
    periods = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+_period)\s+([0-9.]+)\s*$", line)
            if match:
                periods[match.group(1)] = float(match.group(2))
            elif re.match(r"\s*set\s", line):
                print(f"eco_design: {path}: line not read: {line.strip()}", file=sys.stderr)
                sys.exit(1)
    if not periods:
        print(f"eco_design: {path} gives no period", file=sys.stderr)
        sys.exit(1)
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the copy, relative to the project's root")
    parser.add_argument("--final", help="folder that the copy is moved to once written, if not the copy's own")
    parser.add_argument("--periods", help="a speed grade's clock file, whose periods replace the clocks' periods")
    parser.add_argument("--sdc", nargs="+", help="a speed grade's constraint files, in place of the layout's")
    arguments = parser.parse_args()

    path = os.path.join(arguments.copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def inside(name):
        moved = os.path.join(arguments.copy, name)
        if not os.path.exists(moved):
            print(f"eco_design: {moved} does not exist", file=sys.stderr)
            sys.exit(1)
        return os.path.join(arguments.final or arguments.copy, name)

    design["files"] = [inside(name) for name in design["files"]]
    design["inc"] = [inside(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(name) for name in bench["files"]]
    bench["inc"] = [inside(name) for name in bench["inc"]]
    bench["data"] = [inside(name) for name in bench["data"]]
    cases = inside("tests/cases")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = inside(design[key])
    # The layout flow and its constraints are the base revision's, unless a speed grade gives its own
    if arguments.periods:
        periods = read_periods(arguments.periods)
        for clock in design["clocks"]:
            name = f"{clock['port']}_period"
            if name not in periods:
                print(f"eco_design: {arguments.periods} gives no {name}", file=sys.stderr)
                sys.exit(1)
            clock["period_ns"] = periods[name]
            clock["target_ns"] = periods[name]
    if arguments.sdc:
        for name in arguments.sdc:
            if not os.path.exists(name):
                print(f"eco_design: {name} does not exist", file=sys.stderr)
                sys.exit(1)
        design["flow"]["sdc"] = arguments.sdc

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
