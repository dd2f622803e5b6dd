#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py    Fan-in cones of an ECO's registers as database edits
# ----------------------------------------------------------------------------

"""Writes the edits that bring the fan-in cones of some registers from a patched synthesis into a routed
database. Each cone runs back from the register's data input to register outputs, ports and constants, which
are found in the database by name. A register that the database lacks is added as a scan flop; a register
that it has gets the new cone on its data input, and the old cone's cells that then drive nothing are
removed. The output is Tcl for the ECO stage, which defines the procedures that it calls."""

import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfr|dlh|dll|lgcp|slgcp|sdfbb)|RM_)")
CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class Unreadable(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if re.search(r"^\s*assign\s", text, re.M):
        raise Unreadable(f"{path}: assign statements are not handled")
    cells = {}
    for master, name, body in CELL.findall(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[plain(name)] = (master, pins)
    if not cells:
        raise Unreadable(f"{path}: no cells")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            elif pin not in ("VDD", "VSS"):
                loads[net].append((name, pin))
    return cells, drivers, loads


def register_name(cell):
    cut = cell.find("$_")
    return cell[:cut] if cut > 0 else None


def registers_of(cells):
    found = collections.defaultdict(list)
    for name, (master, _) in cells.items():
        if SEQUENTIAL.match(master) and register_name(name):
            found[register_name(name)].append(name)
    return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="RTL names of the new and changed registers")
    parser.add_argument("--scan-flops", required=True, help="FLOP:SCAN_FLOP pairs")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        base_cells, base_drivers, base_loads = read_netlist(arguments.base)
        new_cells, new_drivers, _ = read_netlist(arguments.patched)
    except Unreadable as error:
        print(f"eco_cones: cannot run: {error}", file=sys.stderr)
        return 2
    scan_of = dict(pair.split(":") for pair in arguments.scan_flops.split())
    base_registers = registers_of(base_cells)
    new_registers = registers_of(new_cells)

    targets = arguments.registers.split()
    added_registers = []
    changed_registers = []
    for target in targets:
        if len(new_registers.get(target, [])) != 1:
            print(f"eco_cones: {target} has {len(new_registers.get(target, []))} instances in the patched netlist",
                  file=sys.stderr)
            return 1
        if target in base_registers:
            changed_registers.append(target)
        else:
            added_registers.append(target)

    # Cones, back to registers, ports and constants
    cone = []
    leaves = {}
    internal = {}
    seen = set()

    def visit(net):
        if net in internal or net in leaves:
            return
        if net in ("1'b0", "1'b1"):
            leaves[net] = ("constant", net)
            return
        if net not in new_drivers:
            leaves[net] = ("port", net)
            return
        cell, pin = new_drivers[net]
        master, pins = new_cells[cell]
        if SEQUENTIAL.match(master):
            leaves[net] = ("register", register_name(cell), pin)
            return
        internal[net] = f"{arguments.prefix}_n{len(internal) + 1}"
        if cell in seen:
            return
        seen.add(cell)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS and input_pin not in ("VDD", "VSS"):
                visit(input_net)
        cone.append(cell)

    data_nets = {}
    for target in targets:
        cell = new_registers[target][0]
        data = new_cells[cell][1].get("D")
        if data is None:
            print(f"eco_cones: {cell} has no data input", file=sys.stderr)
            return 1
        visit(data)
        data_nets[target] = data

    for net, leaf in leaves.items():
        if leaf[0] == "register" and leaf[1] not in base_registers and leaf[1] not in added_registers:
            print(f"eco_cones: the cones read {leaf[1]}, which is neither in the database nor added", file=sys.stderr)
            return 1

    # Cells of the old cones that drive nothing once the changed registers take their new cones
    dead = set()
    released = {(base_registers[target][0], "D") for target in changed_registers}
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in base_cells.items():
            if name in dead or SEQUENTIAL.match(master) or name.startswith("spare_"):
                continue
            outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
            if not outputs:
                continue
            reads = [load for net in outputs for load in base_loads.get(net, [])]
            if reads and all(load in released or load[0] in dead for load in reads):
                if any(base_drivers.get(net) != (name, pin) for pin, net in pins.items() if pin in OUTPUTS):
                    continue
                dead.add(name)
                changed = True
                for pin, net in pins.items():
                    if pin not in OUTPUTS:
                        released.add((name, pin))

    # Edits
    lines = [
        "# Generated by scripts/eco_cones.py; do not edit",
        f"# patched netlist {arguments.patched}, database netlist {arguments.base}",
        f"# {len(cone)} cells in the new cones, {len(added_registers)} added and {len(changed_registers)} changed "
        f"registers, {len(dead)} cells of the old cones removed",
        "",
    ]
    leaf_refs = {}
    ties = 0
    for index, (net, leaf) in enumerate(sorted(leaves.items()), start=1):
        if leaf[0] == "register" and leaf[1] in added_registers:
            continue
        ref = f"$leaf({index})"
        if leaf[0] == "register":
            lines.append(f"set leaf({index}) [register_pin_net {tcl_word(leaf[1])} {leaf[2]}]")
        elif leaf[0] == "port":
            lines.append(f"set leaf({index}) [port_net {tcl_word(leaf[1])}]")
        else:
            ties += 1
            master = "sg13g2_tielo" if leaf[1] == "1'b0" else "sg13g2_tiehi"
            pin = "L_LO" if leaf[1] == "1'b0" else "L_HI"
            lines.append(f"set leaf({index}) [eco_net {arguments.prefix}_tie{ties}]")
            lines.append(f"eco_cell {arguments.prefix}_tie{ties} {master} [list {pin} $leaf({index})]")
        leaf_refs[net] = ref
    lines.append("")
    for net, name in internal.items():
        lines.append(f"set net({name}) [eco_net {name}]")
    lines.append("")

    # New registers, as scan flops on their reference's clock leaf and chain
    for target in added_registers:
        cell = new_registers[target][0]
        master = new_cells[cell][0]
        if master not in scan_of:
            print(f"eco_cones: no scan flop for {master}", file=sys.stderr)
            return 1
        data = internal.get(data_nets[target])
        if data is None:
            print(f"eco_cones: the data input of {target} is not driven by logic", file=sys.stderr)
            return 1
        lines.append(f"set flop({target}) [eco_flop {tcl_word(cell)} {scan_of[master]} "
                     f"[find_register [dict get $::eco_reference {tcl_word(target)}]] $net({data})]")
    for net, leaf in leaves.items():
        if leaf[0] == "register" and leaf[1] in added_registers:
            leaf_refs[net] = f"[pin_net $flop({leaf[1]}) {leaf[2]}]"
    lines.append("")

    for number, cell in enumerate(cone, start=1):
        master, pins = new_cells[cell]
        connections = []
        for pin, net in pins.items():
            if pin in ("VDD", "VSS"):
                continue
            if net in internal:
                connections.append(f"{pin} $net({internal[net]})")
            else:
                connections.append(f"{pin} {leaf_refs[net]}")
        lines.append(f"eco_cell {arguments.prefix}_c{number} {master} [list {' '.join(connections)}]")
    lines.append("")

    for target in changed_registers:
        data = internal.get(data_nets[target])
        lines.append(f"connect_pin [find_register {tcl_word(target)}] D $net({data})")
    for name in sorted(dead):
        lines.append(f"eco_remove [find_cell {tcl_word(name)}]")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(cone)} cells in the new cones, {len(added_registers)} added registers "
          f"({' '.join(added_registers)}), {len(changed_registers)} changed ({' '.join(changed_registers)}), "
          f"{len(dead)} cells of the old cones removed, {len(leaves)} leaves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
