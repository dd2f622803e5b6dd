#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_nets.py    Nets of given functions in a gate netlist
# ----------------------------------------------------------------------------
"""Finds the nets of a flat gate netlist that carry given functions of its registers and ports.

Each function is a Python expression over register values and port bits written in braces, for example
'{u_input.beat_count[9:0]} == 1023' or '{u_input.hunting} & ~{u_input.beat_user}'. A register's value is its
flop's output, inverted for the flops that synthesis stores inverted (reset value 1). Every register and port
is a free input of a bit-parallel simulation of the combinational cells, whose functions come from the Liberty
file. A group named in a comparison with a constant takes that constant in half of the vectors, so that rare
decodes are exercised. A net matches when it equals the function, or its inverse, in every vector.
"""

import argparse
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def read_functions(path):
    """Output functions of each combinational cell, as Python expressions over its input pins."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        outputs = {}
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        starts = [(pin.start(), pin.group(1)) for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body)]
        for number, (position, pin) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body[position:end])
            if function:
                outputs[pin] = function.group(1)
        cells[name] = (sequential, {pin: python_function(text) for pin, text in outputs.items()})
    return cells


def python_function(text):
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if text.strip() in ('0', '1'):
        return 'CONST' + text.strip()
    return text


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def read_netlist(path):
    """Cells with their pin connections, and the module's input ports, from a flat Verilog netlist."""
    text = open(path).read()
    text = re.sub(r'//.*', '', text)
    inputs = []
    for match in re.finditer(r'\binput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', text):
        for name in match.group(3).split(','):
            name = name.strip()
            if match.group(1):
                high, low = int(match.group(1)), int(match.group(2))
                inputs += ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
    cells = []
    body = text[text.find(');') + 2:]
    for match in re.finditer(r'\b(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;', body, re.S):
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)', match.group(3)):
            pins[pin.group(1)] = net_name(pin.group(2))
        cells.append((match.group(1), net_name(match.group(2)), pins))
    return inputs, cells


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:]
    return re.sub(r'\s+', '', text)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def register_name(instance):
    """RTL name and stored polarity of a synthesized flop's instance name."""
    match = re.match(r'(.*?)\$_(S?DFFE?|DFFSRE?|ALDFFE?)_([PN]+)([01])?', instance)
    if not match:
        return None, False
    inverted = match.group(4) == '1'
    return match.group(1), inverted


def parse_targets(texts):
    """Each target's expression with its groups, and the constant that each compared group is biased to."""
    targets = []
    for text in texts:
        name, _, expression = text.partition('=')
        groups = re.findall(r'\{([^}]+)\}', expression)
        hints = [(group, int(value)) for group, value in re.findall(r'\{([^}]+)\}\s*==\s*(\d+)', expression)]
        targets.append((name.strip(), expression.strip(), groups, hints))
    return targets


def group_bits(group):
    """The bit names of a group such as 'a.b[9:0]', most significant first."""
    match = re.match(r'(.*)\[(\d+):(\d+)\]$', group)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ['%s[%d]' % (match.group(1), bit) for bit in range(high, low + step, step)]
    return [group]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--target', action='append', default=[], help='NAME=EXPRESSION')
    parser.add_argument('--targets', help='file of NAME = EXPRESSION lines')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    inputs, cells = read_netlist(args.netlist)
    texts = list(args.target)
    if args.targets:
        for line in open(args.targets):
            if line.strip() and not line.lstrip().startswith('#'):
                texts.append(line.strip())
    if not texts:
        sys.exit('eco_nets: no target')
    targets = parse_targets(texts)
    generator = random.Random(args.seed)

    # Free inputs: ports and the outputs of flops, clock gates, latches and macros
    values = {'1\'b0': 0, '1\'b1': MASK}
    for port in inputs:
        values[port] = generator.getrandbits(VECTORS)
    sources = set(values)
    registers = {}
    combinational = []
    drivers = {}
    for master, instance, pins in cells:
        if master not in functions:
            if master.startswith('sg13g2_'):
                sys.exit('eco_nets: no Liberty cell %s' % master)
            for pin, net in pins.items():
                if pin.startswith(('A_DOUT', 'B_DOUT')):
                    values[net] = generator.getrandbits(VECTORS)
                    sources.add(net)
            continue
        sequential, outputs = functions[master]
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (instance, master, pin)
        if sequential or not outputs or any('IQ' in text or 'int_' in text for text in outputs.values()):
            for pin, net in pins.items():
                if pin in ('Q', 'Q_N', 'GCLK'):
                    values[net] = generator.getrandbits(VECTORS)
                    sources.add(net)
            name, inverted = register_name(instance)
            if name and 'Q' in pins:
                registers[name] = (pins['Q'], inverted)
            continue
        combinational.append((master, instance, pins, outputs))

    # Each compared group takes its constant in a segment of the vectors of its own, the first segment
    # staying random
    pairs = sorted({(group, constant) for _, _, _, hints in targets for group, constant in hints})
    size = VECTORS // (len(pairs) + 1)
    for index, (group, constant) in enumerate(pairs):
        segment = ((1 << size) - 1) << (size * (index + 1))
        for position, bit in enumerate(reversed(group_bits(group))):
            net, inverted = lookup(bit, registers, values)
            stored = MASK ^ values[net] if inverted else values[net]
            stored = (stored & ~segment & MASK) | (segment if (constant >> position) & 1 else 0)
            values[net] = MASK ^ stored if inverted else stored

    # Levelized evaluation of the combinational cells
    pending = combinational
    while pending:
        left = []
        for master, instance, pins, outputs in pending:
            names = {pin: net for pin, net in pins.items() if pin not in outputs}
            if not all(net in values for net in names.values()):
                left.append((master, instance, pins, outputs))
                continue
            scope = {pin: values[net] for pin, net in names.items()}
            for pin, text in outputs.items():
                if pin not in pins:
                    continue
                if text.startswith('CONST'):
                    values[pins[pin]] = MASK if text == 'CONST1' else 0
                else:
                    values[pins[pin]] = eval(text, {}, scope) & MASK
        if len(left) == len(pending):
            sys.exit('eco_nets: %d cells never evaluated, first %s (a loop or an undriven input)'
                     % (len(left), left[0][1]))
        pending = left

    cell_of = {}
    for cell in combinational:
        for pin in cell[3]:
            if pin in cell[2]:
                cell_of[cell[2][pin]] = cell

    # Each target against every net. A net that matches over the vectors is then proved over every value of
    # the registers and ports that it and the target depend on, and left out if that fails or is too wide.
    with open(args.out, 'w') as out:
        out.write('# generated by scripts/eco_nets.py from %s\n' % args.netlist)
        for name, expression, groups, _ in targets:
            scope = {}
            text = expression
            for index, group in enumerate(groups):
                scope['g%d' % index] = group_value(group, registers, values)
                text = text.replace('{%s}' % group, 'g%d' % index, 1)
            wanted = evaluate(text, scope)
            if wanted in (0, MASK):
                sys.exit('eco_nets: target %s is constant over the vectors' % name)
            found = 0
            for net, value in sorted(values.items()):
                if net not in drivers:
                    continue
                if value == wanted or value == MASK ^ wanted:
                    polarity = 'true' if value == wanted else 'inverted'
                    proof = prove(net, polarity, text, groups, registers, cell_of, sources)
                    if proof != 'proved':
                        print('eco_nets: %-24s %s matches the vectors but is %s' % (name, net, proof))
                        continue
                    instance, master, pin = drivers[net]
                    out.write('%s %s %s %s %s %s\n' % (name, net, polarity, instance, master, pin))
                    found += 1
            print('eco_nets: %-24s %d nets' % (name, found))
            if not found:
                out.write('%s none\n' % name)


SUPPORT_LIMIT = 22


def cone(net, cell_of, sources):
    """The combinational cells behind a net, in evaluation order, and the free inputs that they read."""
    order, support, seen = [], set(), set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in sources or current in ("1'b0", "1'b1"):
            if current in sources:
                support.add(current)
            continue
        cell = cell_of.get(current)
        if cell is None:
            support.add(current)
            continue
        if expanded:
            if cell[1] not in seen:
                seen.add(cell[1])
                order.append(cell)
            continue
        if cell[1] in seen:
            continue
        stack.append((current, True))
        for pin, input_net in cell[2].items():
            if pin not in cell[3]:
                stack.append((input_net, False))
    return order, support


def prove(net, polarity, text, groups, registers, cell_of, sources):
    """Compares a net with a target over every value of their joint support."""
    order, support = cone(net, cell_of, sources)
    for group in groups:
        for bit in group_bits(group):
            support.add(lookup(bit, registers, {bit: 0})[0])
    if len(support) > SUPPORT_LIMIT:
        return 'unproved (%d inputs)' % len(support)
    count = 1 << len(support)
    full = (1 << count) - 1
    values = {"1'b0": 0, "1'b1": full}
    for index, source in enumerate(sorted(support)):
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, count, 1 << (index + 1)):
            pattern |= block << start
        values[source] = pattern
    for master, instance, pins, outputs in order:
        scope = {pin: values[input_net] for pin, input_net in pins.items() if pin not in outputs}
        for pin, function in outputs.items():
            if pin in pins:
                values[pins[pin]] = (full if function == 'CONST1' else 0) if function.startswith('CONST') \
                    else eval(function, {}, scope) & full
    scope = {}
    for index, group in enumerate(groups):
        masks = []
        for bit in group_bits(group):
            source, inverted = lookup(bit, registers, {bit: 0})
            masks.append(full ^ values[source] if inverted else values[source])
        scope['g%d' % index] = masks
    wanted = evaluate_with(text, scope, full)
    value = values[net] if polarity == 'true' else full ^ values[net]
    return 'proved' if value == wanted else 'not equal over its %d inputs' % len(support)


def lookup(bit, registers, values):
    if bit in registers:
        return registers[bit]
    if bit in values:
        return bit, False
    sys.exit('eco_nets: no register or port %s' % bit)


def group_value(group, registers, values):
    """Per-vector integer values of a group, as a list of bit masks, most significant first."""
    masks = []
    for bit in group_bits(group):
        net, inverted = lookup(bit, registers, values)
        masks.append(MASK ^ values[net] if inverted else values[net])
    return masks


class Word:
    """A group's per-vector values, with == against a constant and the bitwise operators of one bit."""

    def __init__(self, masks, full=MASK):
        self.masks = masks
        self.full = full

    def __eq__(self, constant):
        result = self.full
        for position, mask in enumerate(reversed(self.masks)):
            result &= mask if (constant >> position) & 1 else self.full ^ mask
        return result

    def __ne__(self, constant):
        return self.full ^ self.__eq__(constant)


def evaluate(text, scope):
    return evaluate_with(text, scope, MASK)


def evaluate_with(text, scope, full):
    words = {}
    for key, masks in scope.items():
        words[key] = Word(masks, full) if len(masks) > 1 else masks[0]
    return eval(text, {}, words) & full


if __name__ == '__main__':
    main()
