#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_report.py    Slack and capacitance with and without metal fill
# ----------------------------------------------------------------------------
"""Compares the extraction and timing of a routed layout with those of its copy that carries metal fill.

Exits 1 if the fill is not seen by the extraction, if the filled copy misses a density limit of the kit, if a
slack with fill is negative in any mode, or if a slack of one copy has no counterpart in the other, and 2 if a
report or SPEF cannot be read.
"""

import argparse
import collections
import os
import re
import sys

# Fill to the kit's densities adds several percent to the wiring's capacitance. A smaller rise means that the
# extraction did not see the fill.
LEAST_RISE = 0.01

FILLED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CORNERS = [("setup", "slow"), ("hold", "fast")]
MODE_NAMES = {"func": "functional", "shift": "shift"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def spef_total(path):
    """Total capacitance of the SPEF's nets in pF, and the number of nets."""
    scale = None
    total = 0.0
    nets = 0
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                elif line.startswith("*D_NET"):
                    total += float(line.split()[2])
                    nets += 1
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except (ValueError, IndexError, KeyError):
        raise Unreadable(f"{path}: unreadable unit or net line")
    if scale is None or not nets:
        raise Unreadable(f"{path}: no capacitance unit or no net")
    return total * scale, nets


def fill_shapes(path):
    """Shapes and area in um2 of each layer's fill; the list is in database units of 1/1000 um."""
    shapes = collections.Counter()
    area = collections.Counter()
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 5:
            raise Unreadable(f"{path}: line {number} is not a fill shape")
        left, bottom, right, top = (int(value) for value in fields[1:])
        shapes[fields[0]] += 1
        area[fields[0]] += (right - left) * (top - bottom) * 1e-6
    return shapes, area


def densities(path):
    """Die, least window and most window density in percent, and the limits, of each layer."""
    rows = {}
    pattern = re.compile(r"^(\w+)\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+\(.*?\)\s+([0-9.]+)\s+\(.*?\)\s+(\S+) to (\S+)\s+(\S+) to (\S+)$")
    for line in read_lines(path):
        found = pattern.match(line)
        if found:
            name, die, low, high = found.group(1), *(float(value) for value in found.group(2, 3, 4))
            limits = [None if value == "-" else float(value) for value in found.group(5, 6, 7, 8)]
            rows[name] = {"die": die, "low": low, "high": high, "limits": limits}
    for name in FILLED_LAYERS:
        if name not in rows:
            raise Unreadable(f"{path}: no density of {name}")
    return rows


def timing(path, mode, corner):
    """Constraint file, worst setup and hold slack with their endpoints, and the slacks of each port group."""
    checks = {}
    groups = {}
    lines = read_lines(path)
    heading = re.search(r", (\w+) mode, (\w+) corner, (\S+),", lines[0] if lines else "")
    if not heading:
        raise Unreadable(f"{path}: no mode, corner and constraints in the first line")
    if heading.group(1, 2) != (mode, corner):
        raise Unreadable(f"{path}: times {heading.group(1)} mode at {heading.group(2)}, not {mode} mode at {corner}")
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("setup", "hold"):
            checks[fields[0]] = (float(fields[1]), fields[3])
        elif len(fields) == 6 and fields[1] in ("input", "output") and fields[0] != "group":
            groups[(fields[0], fields[1])] = {"setup": slack(fields[2], path), "hold": slack(fields[3], path),
                                              "setup port": fields[4], "hold port": fields[5]}
    if set(checks) != {"setup", "hold"} or not groups:
        raise Unreadable(f"{path}: no worst setup and hold slack or no port group")
    return heading.group(3), checks, groups


def slack(text, path):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: slack '{text}' is not a number")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def change(before, after):
    if before is None or after is None:
        return "-"
    return f"{after - before:+.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--fill", required=True, help="the router's list of fill shapes")
    parser.add_argument("--density-plain", required=True, help="layer densities of the routed GDS")
    parser.add_argument("--density-filled", required=True, help="layer densities of the GDS with fill")
    parser.add_argument("--spef-plain", required=True, help="folder of the SPEF without fill")
    parser.add_argument("--spef-filled", required=True, help="folder of the SPEF with fill")
    parser.add_argument("--timing-plain", required=True, help="folder of the timing reports without fill")
    parser.add_argument("--timing-filled", required=True, help="folder of the timing reports with fill")
    parser.add_argument("--modes", nargs="+", required=True, choices=sorted(MODE_NAMES), help="modes timed")
    parser.add_argument("--layout", nargs="+", required=True, help="the routed layout's files")
    parser.add_argument("--layout-sum", required=True, help="file holding the sum of the layout's files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        layout_sum = read_lines(arguments.layout_sum)[0].strip()
        shapes, area = fill_shapes(arguments.fill)
        density = {"plain": densities(arguments.density_plain), "filled": densities(arguments.density_filled)}
        capacitance = {}
        for copy, folder in (("plain", arguments.spef_plain), ("filled", arguments.spef_filled)):
            for _, corner in CORNERS:
                capacitance[(copy, corner)] = spef_total(os.path.join(folder, f"{arguments.design}_{corner}.spef"))
        slacks = {}
        for copy, folder in (("plain", arguments.timing_plain), ("filled", arguments.timing_filled)):
            for mode in arguments.modes:
                for _, corner in CORNERS:
                    slacks[(copy, mode, corner)] = timing(os.path.join(folder, f"timing_{mode}_{corner}.txt"),
                                                          mode, corner)
    except Unreadable as error:
        print(f"fill_report: cannot run: {error}")
        return 2

    lines = [
        f"Timing cost of metal fill on {arguments.revision}",
        f"Generated by scripts/fill_report.py from the runs in {os.path.dirname(arguments.out) or '.'}",
        f"Layout {' '.join(arguments.layout)} (sum {layout_sum[:16]})",
        "",
        "The copy with fill carries the fill as grounded wires of VSS. Densities are in percent, capacitance in pF",
        "and slack in ns. Setup is timed at the slow corner and hold at the fast one, in each mode with its own",
        "constraints: " + ", ".join(f"{MODE_NAMES[mode]} by {slacks[('plain', mode, 'slow')][0]}"
                                    for mode in arguments.modes) + ".",
        "",
        "Fill and layer density:",
        "",
        f"{'layer':<10} {'shapes':>7} {'mm2':>7} {'die':>6} {'filled':>7} {'window min':>11} {'filled':>7}"
        f" {'window max':>11} {'filled':>7}",
    ]
    misses = []
    for name in FILLED_LAYERS:
        before, after = density["plain"][name], density["filled"][name]
        lines.append(f"{name:<10} {shapes[name]:>7} {area[name] * 1e-6:>7.3f} {before['die']:>6.1f} {after['die']:>7.1f}"
                     f" {before['low']:>11.1f} {after['low']:>7.1f} {before['high']:>11.1f} {after['high']:>7.1f}")
        die_min, die_max, window_min, window_max = after["limits"]
        for value, limit, text, low in ((after["die"], die_min, "over the die", True),
                                        (after["die"], die_max, "over the die", False),
                                        (after["low"], window_min, "in its least window", True),
                                        (after["high"], window_max, "in its most window", False)):
            if limit is not None and (value < limit if low else value > limit):
                side = "below the minimum" if low else "above the maximum"
                misses.append(f"{name} with fill is {value:.1f}% {text}, {side} of {limit:.1f}%")

    lines += ["", "Total capacitance of the nets in the SPEF of each corner:", "",
              f"{'corner':<7} {'nets':>7} {'no fill':>10} {'fill':>10} {'rise':>8}"]
    for _, corner in CORNERS:
        (plain, plain_nets), (filled, filled_nets) = capacitance[("plain", corner)], capacitance[("filled", corner)]
        rise = filled / plain - 1
        lines.append(f"{corner:<7} {plain_nets:>7} {plain:>10.3f} {filled:>10.3f} {100 * rise:>7.2f}%")
        if plain_nets != filled_nets:
            misses.append(f"the {corner} SPEF holds {plain_nets} nets without fill and {filled_nets} with it")
        if rise < LEAST_RISE:
            misses.append(f"fill not seen: the {corner} capacitance rises by {100 * rise:.2f}%, less than "
                          f"{100 * LEAST_RISE:.0f}%")

    for mode in arguments.modes:
        files = {slacks[(copy, mode, corner)][0] for copy in ("plain", "filled") for _, corner in CORNERS}
        if len(files) != 1:
            misses.append(f"{MODE_NAMES[mode]} mode is timed with {' and '.join(sorted(files))}, not with one file")

    lines += ["", "Worst slack of each mode:", "",
              f"{'mode':<6} {'check':<6} {'corner':<7} {'no fill':>9} {'fill':>9} {'change':>9}  endpoint with fill"]
    for mode in arguments.modes:
        for check, corner in CORNERS:
            before, _ = slacks[("plain", mode, corner)][1][check]
            after, endpoint = slacks[("filled", mode, corner)][1][check]
            lines.append(f"{mode:<6} {check:<6} {corner:<7} {before:>9.4f} {after:>9.4f} {change(before, after):>9}"
                         f"  {endpoint}")
            if after < 0:
                misses.append(f"the margin does not cover the fill: {check} slack at {corner} is {after:.4f} ns "
                              f"with fill in {MODE_NAMES[mode]} mode")

    lines += ["", "Worst slack of the paths from each input group and to each output group, in each mode:", "",
              f"{'mode':<6} {'group':<11} {'direction':<9} {'setup':>9} {'fill':>9} {'change':>9} {'hold':>9}"
              f" {'fill':>9} {'change':>9}"]
    for mode in arguments.modes:
        keys = []
        for copy in ("plain", "filled"):
            for _, corner in CORNERS:
                keys += [key for key in slacks[(copy, mode, corner)][2] if key not in keys]
        for key in keys:
            row = []
            for check, corner in CORNERS:
                groups_before = slacks[("plain", mode, corner)][2]
                groups_after = slacks[("filled", mode, corner)][2]
                if key not in groups_before or key not in groups_after:
                    misses.append(f"no {check} line for the {key[0]} {key[1]} ports at {corner} in "
                                  f"{MODE_NAMES[mode]} mode")
                    row += [None, None]
                    continue
                before, after = groups_before[key][check], groups_after[key][check]
                if (before is None) != (after is None):
                    misses.append(f"the {key[0]} {key[1]} ports have a {check} path in one copy only in "
                                  f"{MODE_NAMES[mode]} mode")
                elif after is not None and after < 0:
                    misses.append(f"the margin does not cover the fill: the {key[0]} {key[1]} ports' {check} slack "
                                  f"is {after:.4f} ns with fill in {MODE_NAMES[mode]} mode")
                row += [before, after]
            lines.append(f"{mode:<6} {key[0]:<11} {key[1]:<9} {number(row[0], 4):>9} {number(row[1], 4):>9}"
                         f" {change(row[0], row[1]):>9} {number(row[2], 4):>9} {number(row[3], 4):>9}"
                         f" {change(row[2], row[3]):>9}")

    lines.append("")
    if misses:
        lines += [f"FAIL {miss}" for miss in misses]
        lines.append(f"fill_report: {len(misses)} checks failed")
    else:
        lines.append("fill_report: the fill is seen by the extraction, meets the kit's density limits and leaves "
                     f"every slack positive in {' and '.join(MODE_NAMES[mode] for mode in arguments.modes)} mode")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
