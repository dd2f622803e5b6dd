#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py    Design description of a patched revision copy
# ----------------------------------------------------------------------------

"""Rewrites the design description of a revision copy under build/ so that every path in it points into the
copy, and every bench run reads the copy's vectors. Sign-off reads paths from the project's root."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the copy, relative to the project's root")
    arguments = parser.parse_args()

    path = os.path.join(arguments.copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def inside(name):
        moved = os.path.join(arguments.copy, name)
        if not os.path.exists(moved):
            print(f"eco_design: {moved} does not exist", file=sys.stderr)
            sys.exit(1)
        return moved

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
    # The layout flow and its constraints are the base revision's

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
