#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py    Power of a layout by cell kind and register group
# ----------------------------------------------------------------------------
"""Sums the sign-off power check's instance table (power/instances.tsv of a sign-off run) by cell kind and by
register group, and with --before, against an earlier table. It reports only; the sign-off command judges."""
import argparse
import csv
import re
import sys

# Register groups, first match wins
GROUPS = [
    ("formatter beat buffer",          r"u_out_fmt\.buffer\["),
    ("formatter output register",      r"u_out_fmt\.(m_axis_tdata|m_axis_tlast|m_axis_tuser|head_done)"),
    ("formatter other",                r"u_out_fmt\."),
    ("register file",                  r"u_regs\."),
    ("input beat register",            r"u_input\.(beat_data|beat_last|beat_user)"),
    ("input configuration copy",       r"u_input\.(copy_map|copy_scale|copy_gates_m1|start_generation)"),
    ("input other",                    r"u_input\."),
    ("phase corrector",                r"u_phase_corr\."),
    ("corner-turn read capture",       r"u_corner_turn\.capture_data"),
    ("corner-turn transport and select", r"u_corner_turn\.(ct_data|select_data)"),
    ("corner-turn other",              r"u_corner_turn\."),
    ("former staging rows",            r"u_former\.g_staging"),
    ("former other",                   r"u_former\."),
    ("FFT working store",              r"u_fft\.u_store\."),
    ("FFT butterflies",                r"u_fft\.g_butterfly"),
    ("FFT operand and write-back",     r"u_fft\.(read_value|write_value|operand_value)"),
    ("FFT control and other",          r"u_fft\."),
    ("other registers",                r""),
]

REGISTER_CELL = re.compile(r"sg13g2_(s?dfr|dfr|dllr|dlh|sdf|df)")
GATE_CELL     = re.compile(r"sg13g2_(s?lgcp)")
MACRO_CELL    = re.compile(r"^RM_")
FILL_CELL     = re.compile(r"sg13g2_(fill|decap|antenna)")


def read_gate_nets(path):
    """The clock gates of a netlist by the net that each one drives, as the tree builder names those nets."""
    if not path:
        return {}
    gate_nets = {}
    text = open(path).read()
    for instance, net in re.findall(r"sg13g2_s?lgcp_\w+\s+\\?(\S+)\s*\((?:[^;]*?)\.GCLK\(([^)]+)\)", text):
        gate_nets[net.strip().strip("\\").strip("_")] = re.sub(r"\.u_gate$", "", instance)
    if not gate_nets:
        sys.exit(f"power_groups: {path}: no clock gate found")
    return gate_nets


def clock_family(name, gate_nets):
    """The clock net whose tree holds a buffer, with bank, entry and slot numbers dropped."""
    net = re.sub(r"^clkbuf_(leaf_)?", "", name)
    net = re.sub(r"^([0-9]+_)*(_?f_)?", "", net)
    if re.fullmatch(r"_*[0-9]+_*", net):
        gate = gate_nets.get(net.strip("_"))
        if gate:
            return "below " + re.sub(r"\[[0-9]+\]", "[N]", gate)
        return "unnamed net " + net.strip("_")
    return re.sub(r"_[0-9]+_", "_N_", net)


def read_table(path):
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            sys.exit(f"power_groups: {path}: not an instance table (columns {reader.fieldnames})")
        for line, row in enumerate(reader, start=2):
            try:
                row["total"] = float(row["total_w"]) * 1e3
                row["leakage"] = float(row["leakage_w"]) * 1e3
            except (TypeError, ValueError):
                sys.exit(f"power_groups: {path}: line {line} not read: {row}")
            rows.append(row)
    if not rows:
        sys.exit(f"power_groups: {path}: no instances")
    return rows


def kind_of(row):
    name, cell = row["instance"], row["cell"]
    if FILL_CELL.search(cell):
        return "fill"
    if MACRO_CELL.search(cell):
        return "SRAMs"
    if GATE_CELL.search(cell):
        return "clock gates"
    if name.startswith("clkbuf_leaf_"):
        return "clock tree, leaf buffers"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree, upper levels"
    if REGISTER_CELL.search(cell):
        return "registers"
    return "other logic"


def summarize(rows, gate_nets):
    kinds, groups, trees = {}, {}, {}
    leakage = 0.0
    patterns = [(label, re.compile(pattern)) for label, pattern in GROUPS]
    for row in rows:
        leakage += row["leakage"]
        kind = kind_of(row)
        count, power = kinds.get(kind, (0, 0.0))
        kinds[kind] = (count + 1, power + row["total"])
        if kind.startswith("clock tree"):
            family = clock_family(row["instance"], gate_nets)
            count, power = trees.get(family, (0, 0.0))
            trees[family] = (count + 1, power + row["total"])
        if kind != "registers":
            continue
        for label, pattern in patterns:
            if pattern.match(row["instance"]):
                count, power = groups.get(label, (0, 0.0))
                groups[label] = (count + 1, power + row["total"])
                break
    total = sum(power for _, power in kinds.values())
    return kinds, groups, leakage, total, trees


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instance table of the sign-off power check")
    parser.add_argument("--before", help="an earlier instance table to compare with")
    parser.add_argument("--netlist", help="the layout's netlist, to name the trees below unnamed gate outputs")
    parser.add_argument("--before-netlist", help="the earlier layout's netlist")
    arguments = parser.parse_args()

    after = summarize(read_table(arguments.table), read_gate_nets(arguments.netlist))
    before = summarize(read_table(arguments.before), read_gate_nets(arguments.before_netlist)) if arguments.before else None
    kind_order = ["registers", "clock tree, leaf buffers", "clock tree, upper levels", "clock gates", "other logic",
                  "SRAMs", "fill"]
    group_order = [label for label, _ in GROUPS]

    def lines(title, order, index):
        print(f"{title:36s} {'cells':>7s} {'mW':>8s}" + (f" {'before':>8s} {'change':>8s}" if before else ""))
        for label in order:
            count, power = after[index].get(label, (0, 0.0))
            text = f"{label:36s} {count:7d} {power:8.3f}"
            if before:
                earlier = before[index].get(label, (0, 0.0))[1]
                text += f" {earlier:8.3f} {power - earlier:+8.3f}"
            print(text)
        print()

    lines("kind", kind_order, 0)
    lines("register group", group_order, 1)
    lines("clock tree buffers by net", sorted(after[4], key=lambda family: -after[4][family][1]), 4)
    text = f"{'total':36s} {'':7s} {after[3]:8.3f}"
    if before:
        text += f" {before[3]:8.3f} {after[3] - before[3]:+8.3f}"
    print(text)
    print(f"{'of which leakage':36s} {'':7s} {after[2]:8.3f}")
    unknown = set(after[0]) - set(kind_order)
    if unknown:
        sys.exit(f"power_groups: kinds not reported: {sorted(unknown)}")


if __name__ == "__main__":
    main()
