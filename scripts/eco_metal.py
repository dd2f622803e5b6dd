#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_metal.py    Wiring of a metal-only ECO on a routed DEF
# ----------------------------------------------------------------------------
"""Routes the nets that a metal-only change touches while every other wire stays where it is.

prepare: takes the edited DEF (netlist changed, wiring still that of the start) and the list of changed
connections. A net whose wiring stays on the routing layers is routed again whole. A net with wiring above
them keeps that wiring: each pin that leaves it is cut off by removing the lower-layer branch to the pin, and
each pin that joins it is reached by a new branch from the nearest of its pins. The script writes the cut
DEF and a scratch DEF, in which the wiring around the change is held as special wiring and only the nets to
route are regular nets.

splice: puts the router's wiring of the scratch nets into the cut DEF.

layers: lists, for each layer, the shapes that differ between two DEFs.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------


def read_lef(paths):
    """Default widths, via layers and cell sizes from LEF files."""
    widths = {}
    vias = {}
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^LAYER\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r'\bTYPE\s+(\S+)', body)
            width = re.search(r'^\s*WIDTH\s+([\d.]+)', body, re.M)
            if kind and kind.group(1) == 'ROUTING' and width:
                widths[match.group(1)] = round(float(width.group(1)) * 1000)
        for match in re.finditer(r'^VIA\s+(\S+).*?^\s*END\s+\1\b', text, re.S | re.M | re.I):
            layers = re.findall(r'^\s*LAYER\s+(\S+)', match.group(0), re.M)
            vias[match.group(1)] = layers
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return widths, vias, sizes


def read_pin_shapes(paths):
    """Each cell pin's shapes from LEF files, as (layer, box) in nm in the cell's own frame."""
    shapes = defaultdict(lambda: defaultdict(list))
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', macro.group(2), re.S | re.M):
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(';', ' ').split()
                    if words[:1] == ['LAYER']:
                        layer = words[1]
                    elif words[:1] == ['RECT'] and layer:
                        box = tuple(round(float(value) * 1000) for value in words[1:5])
                        shapes[macro.group(1)][pin.group(1)].append((layer, box))
    return shapes


def placed_box(component, size, box):
    """A box of a cell's own frame placed as the cell is placed (N, S, FN or FS)."""
    _, (x, y, _, _), orient = component
    width, height = size
    x1, y1, x2, y2 = box
    if orient in ('S', 'FN'):
        x1, x2 = width - x2, width - x1
    if orient in ('S', 'FS'):
        y1, y2 = height - y2, height - y1
    return x + x1, y + y1, x + x2, y + y2


def boxes_meet(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def read_via_pads(paths):
    """Each LEF via's metal pad on each of its layers, as a box around its point in nm."""
    pads = defaultdict(dict)
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^VIA\s+(\S+).*?^\s*END\s+\1\b', text, re.S | re.M | re.I):
            for layer, rect in re.findall(r'^\s*LAYER\s+(Metal\d|TopMetal\d)\s*;\s*RECT\s+([-\d.\s]+);',
                                          match.group(0), re.M):
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in rect.split())
                pads[match.group(1)][layer] = (x1, y1, x2, y2)
    return pads


def def_vias(text):
    """Layers of the vias that the DEF defines itself."""
    vias = {}
    section = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.S | re.M)
    if section:
        for match in re.finditer(r'-\s+(\S+)(.*?);', section.group(1), re.S):
            layers = re.search(r'\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', match.group(2))
            if layers:
                vias[match.group(1)] = list(layers.groups())
    return vias


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        head, _, _ = text.partition('+ ROUTED')
        self.terms = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split('+')[0])
        routed = re.search(r'\+ ROUTED(.*?)(?=\n\s*\+ (?!ROUTED)|\s*;\s*$)', text, re.S)
        self.routing = routed.group(1) if routed else ''
        attributes = re.sub(r'\+ ROUTED.*?(?=\n\s*\+ (?!ROUTED)|\s*;\s*$)', '', text, flags=re.S)
        self.attributes = attributes.rstrip().rstrip(';').rstrip()


def split_nets(text, section='NETS'):
    start = re.search(r'^%s (\d+) ;\n' % section, text, re.M)
    end = text.index('\nEND %s' % section, start.end())
    body = text[start.end():end + 1]
    nets = {}
    order = []
    for match in re.finditer(r'^\s*- (\S+)(.*?;)\s*$', body, re.S | re.M):
        name = match.group(1)
        nets[name] = Net(name, match.group(0).strip('\n'))
        order.append(name)
    if len(order) != int(start.group(1)):
        sys.exit('eco_metal: %s holds %d nets, its header says %s' % (section, len(order), start.group(1)))
    return start.start(), end + len('\nEND %s' % section), nets, order


def parse_routing(routing, via_layers):
    """Elements of a net's regular wiring: ('seg', layer, x1, y1, x2, y2), ('via', layer, x, y, name),
    ('patch', layer, x, y, dx1, dy1, dx2, dy2). A via's layer is the one it was reached on."""
    elements = []
    for statement in re.split(r'\bNEW\b', routing):
        tokens = re.findall(r'\(|\)|[^\s()]+', statement)
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    sys.exit('eco_metal: unreadable point in %s' % statement.strip())
                x = point[0] if values[0] == '*' and point else int(values[0])
                y = point[1] if values[1] == '*' and point else int(values[1])
                if point is not None:
                    elements.append(('seg', layer, point[0], point[1], x, y))
                point = (x, y)
                index = close + 1
            elif token == 'RECT':
                close = tokens.index(')', index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                elements.append(('patch', layer, point[0], point[1], dx1, dy1, dx2, dy2))
                index = close + 1
            elif token == 'TAPER':
                # Default width, which equals the clock rule's width on every routing layer here
                index += 1
            elif token in ('MASK', 'TAPERRULE', 'STYLE', 'VIRTUAL', 'SHAPE'):
                sys.exit('eco_metal: wiring keyword %s is not handled' % token)
            else:
                if token not in via_layers:
                    sys.exit('eco_metal: unknown via %s' % token)
                elements.append(('via', layer, point[0], point[1], token))
                bottom, _, top = via_layers[token]
                layer = top if layer == bottom else bottom
                index += 1
    return elements


def element_text(element):
    kind = element[0]
    if kind == 'seg':
        _, layer, x1, y1, x2, y2 = element
        return '%s ( %d %d ) ( %d %d )' % (layer, x1, y1, x2, y2)
    if kind == 'via':
        _, layer, x, y, name = element
        return '%s ( %d %d ) %s' % (layer, x, y, name)
    _, layer, x, y, dx1, dy1, dx2, dy2 = element
    return '%s ( %d %d ) RECT ( %d %d %d %d )' % (layer, x, y, dx1, dy1, dx2, dy2)


def routing_text(elements):
    lines = []
    for number, element in enumerate(elements):
        lines.append(('+ ROUTED ' if number == 0 else '  NEW ') + element_text(element))
    return '\n      '.join(lines)


def net_text(net, elements, extra=''):
    text = net.attributes
    wiring = routing_text(elements)
    if extra:
        wiring = (wiring + '\n        ' + extra) if wiring else extra
    if wiring:
        text += '\n      ' + wiring
    return text + ' ;'


def element_layers(element, via_layers):
    if element[0] == 'via':
        return via_layers[element[4]]
    return [element[1]]


def element_box(element, widths, via_layers):
    """Bounding box of an element, metal widths included."""
    kind = element[0]
    if kind == 'seg':
        _, layer, x1, y1, x2, y2 = element
        half = widths[layer] // 2
        return min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half
    if kind == 'patch':
        _, layer, x, y, dx1, dy1, dx2, dy2 = element
        return x + dx1, y + dy1, x + dx2, y + dy2
    _, layer, x, y, name = element
    return x - 600, y - 600, x + 600, y + 600


# ----------------------------------------------------------------------------
# Cuts and branches
# ----------------------------------------------------------------------------

def nodes_of(element, via_layers):
    kind = element[0]
    if kind == 'seg':
        return [(element[1], element[2], element[3]), (element[1], element[4], element[5])]
    if kind == 'patch':
        return [(element[1], element[2], element[3])]
    bottom, _, top = via_layers[element[4]]
    return [(bottom, element[2], element[3]), (top, element[2], element[3])]


def on_segment(node, element):
    layer, x, y = node
    _, seg_layer, x1, y1, x2, y2 = element
    return (layer == seg_layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)
            and (x1 == x2 or y1 == y2))


def incident(node, elements, alive, via_layers):
    found = []
    for number in alive:
        element = elements[number]
        if element[0] == 'patch':
            continue
        if node in nodes_of(element, via_layers) or (element[0] == 'seg' and on_segment(node, element)):
            found.append(number)
    return found


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def inside_element(box, element):
    """Whether an element lies inside box: a segment with both ends, a via or patch with its point."""
    if element[0] == 'seg':
        return inside(box, element[2], element[3]) and inside(box, element[4], element[5])
    return inside(box, element[2], element[3])


def touches_element(box, element):
    """Whether an element starts or ends inside box: a segment with either end, a via or patch with its
    point."""
    if element[0] == 'seg':
        return inside(box, element[2], element[3]) or inside(box, element[4], element[5])
    return inside(box, element[2], element[3])


def outside_part(box, element):
    """The part of a segment with one end inside box that lies outside it, from the box's edge on."""
    _, layer, x1, y1, x2, y2 = element
    if inside(box, x1, y1):
        x1, y1, x2, y2 = x2, y2, x1, y1
    if y1 == y2:
        x2 = box[0] if x1 < box[0] else box[2]
    else:
        y2 = box[1] if y1 < box[1] else box[3]
    return ('seg', layer, x1, y1, x2, y2)


def overlaps_boxes(routing, boxes):
    """Whether any point of a net's routing text lies in one of the boxes (a quick filter)."""
    for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)', routing):
        if any(inside(box, int(x), int(y)) for box in boxes):
            return True
    return False


def cut_pin(elements, box, route_layers, via_layers, keep_boxes=()):
    """Removes the branch that reaches a pin inside box: the pin's vias and Metal1 shapes, then the chain
    of lower-layer segments and vias that they lead to, up to a junction, a segment on the top routing
    layer or the cell of a pin that stays on the net (keep_boxes). Shapes above the routing layers are
    never removed. A pin reached by a Metal1 strap from a via outside its cell loses the strap, and the
    chain is followed from the strap's outer end."""
    lower = set(route_layers[:-1])

    def removable(element):
        if element[0] == 'via':
            return via_layers[element[4]][2] in route_layers
        return element[1] in lower

    alive = set(range(len(elements)))
    start = [number for number, element in enumerate(elements)
             if element[0] != 'seg' and element_layers(element, via_layers)[0] == 'Metal1'
             and inside(box, element[2], element[3])]
    start += [number for number, element in enumerate(elements)
              if element[0] == 'seg' and element[1] == 'Metal1'
              and inside(box, element[2], element[3]) and inside(box, element[4], element[5])]
    outer = []
    if not [number for number in start if elements[number][0] == 'via']:
        straps = [number for number, element in enumerate(elements)
                  if element[0] == 'seg' and element[1] == 'Metal1'
                  and inside(box, element[2], element[3]) != inside(box, element[4], element[5])]
        if len(straps) != 1:
            sys.exit('eco_metal: no pin via inside %s, and %d Metal1 straps into it' % (box, len(straps)))
        start += straps
        outer = [node for node in nodes_of(elements[straps[0]], via_layers) if not inside(box, node[1], node[2])]
    alive -= set(start)
    frontier = [node for number in start for node in nodes_of(elements[number], via_layers) if node[0] != 'Metal1']
    frontier += outer
    while frontier:
        node = frontier.pop()
        if any(inside(keep, node[1], node[2]) for keep in keep_boxes):
            continue
        left = incident(node, elements, alive, via_layers)
        if len(left) != 1:
            continue
        element = elements[left[0]]
        if not removable(element) or node not in nodes_of(element, via_layers):
            continue
        alive.discard(left[0])
        frontier.extend(other for other in nodes_of(element, via_layers) if other != node)

    # Patches go with the last shape at their point
    for number, element in enumerate(elements):
        if element[0] == 'patch' and number in alive and element[1] in lower | {'Metal1'}:
            if not incident((element[1], element[2], element[3]), elements, alive, via_layers):
                alive.discard(number)
    return [elements[number] for number in sorted(alive)], \
        [elements[number] for number in range(len(elements)) if number not in alive]


# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------

def read_components(text, sizes):
    section = re.search(r'^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS', text, re.S | re.M)
    components = {}
    lines = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);\s*$', section.group(2), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', rest)
        width, height = sizes.get(master, (0, 0))
        if place:
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            components[name] = (master, (x, y, x + width, y + height), orient)
        lines[name] = match.group(0).strip('\n')
    return components, lines


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def read_changes(path):
    removed = defaultdict(list)
    added = defaultdict(list)
    new = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'new' and len(words) == 2:
            new.append(words[1])
        elif words[0] == 'remove' and len(words) == 4:
            removed[words[1]].append((words[2], words[3]))
        elif words[0] == 'add' and len(words) == 4:
            added[words[1]].append((words[2], words[3]))
        else:
            sys.exit('eco_metal: unreadable change: %s' % line.strip())
    if not added:
        sys.exit('eco_metal: %s lists no change' % path)
    return removed, added, new


def def_name(name):
    return name.replace('[', '\\[').replace(']', '\\]') if '\\' not in name else name


def find_net(nets, name):
    for candidate in (name, def_name(name)):
        if candidate in nets:
            return candidate
    sys.exit('eco_metal: no net %s in the DEF' % name)


def prepare(args):
    widths, via_layers, sizes = read_lef(args.lef)
    text = open(args.edited).read()
    via_layers.update(def_vias(text))
    route_layers = args.layers.split(',')
    allowed = set(route_layers) | {layers[1] for layers in via_layers.values()
                                   if layers[0] in route_layers and layers[2] in route_layers}
    components, component_lines = read_components(text, sizes)
    start, end, nets, order = split_nets(text)
    removed, added, new = read_changes(args.changes)

    touched = sorted(set(removed) | set(added) | set(new))
    plan = []
    scratch_nets = []
    cut_text = {}
    held_out = defaultdict(set)
    held_part = defaultdict(list)
    report = []
    joined = {inst for terms in added.values() for inst, _ in terms}
    for plain in touched:
        name = find_net(nets, plain)
        net = nets[name]
        elements = parse_routing(net.routing, via_layers)
        layers = {layer for element in elements for layer in element_layers(element, via_layers)}
        high = sorted(layers - allowed)
        if not high and len(net.terms) < 2:
            # Nothing left to join
            plan.append(('clear', name, name))
            cut_text[name] = net_text(net, [])
            report.append('clear   %-40s %d pin, old wiring on %s' % (plain, len(net.terms),
                                                                      ' '.join(sorted(layers)) or 'none'))
            continue
        if not high:
            # Routed again whole, on the routing layers
            plan.append(('route', name, name))
            scratch_nets.append((name, net.terms))
            cut_text[name] = net_text(net, [])
            report.append('route   %-40s %d pins, old wiring on %s' % (plain, len(net.terms),
                                                                        ' '.join(sorted(layers)) or 'none'))
            continue
        kept = elements
        for inst, pin in removed.get(plain, []):
            if inst not in components:
                sys.exit('eco_metal: no placed component %s' % inst)
            keep_boxes = [components[term[0]][1] for term in net.terms
                          if term[0] in components and term[0] != inst and term not in removed.get(plain, [])]
            kept, cut = cut_pin(kept, components[inst][1], route_layers, via_layers, keep_boxes)
            report.append('cut     %-40s at %s/%s: %d shapes on %s' % (
                plain, inst, pin, len(cut), ' '.join(sorted({l for e in cut for l in element_layers(e, via_layers)}))))
        cut_text[name] = net_text(net, kept)
        joining = added.get(plain, [])
        if joining:
            # The nearest pin that stays on the net starts the branch. The net's own wiring inside that pin's
            # cell, on the layers that the change may use, is left out of the held wiring, so that the router
            # can reach the pin through it: held, it stands as another net's wire over the pin. A segment
            # that leaves the cell is held from the cell's edge on. All of it stays in the cut DEF, and the
            # branch joins it there.
            staying = [term for term in net.terms if term not in joining and term[0] in components]
            centre = lambda inst: ((components[inst][1][0] + components[inst][1][2]) // 2,
                                   (components[inst][1][1] + components[inst][1][3]) // 2)
            target = centre(joining[0][0])
            anchor = min(staying, key=lambda term: abs(centre(term[0])[0] - target[0]) +
                         abs(centre(term[0])[1] - target[1]))
            branch = 'eco_branch_' + re.sub(r'\W', '_', plain)
            plan.append(('branch', name, branch))
            scratch_nets.append((branch, [anchor] + joining))
            box = components[anchor[0]][1]
            for number, element in enumerate(kept):
                if set(element_layers(element, via_layers)) <= allowed and inside_element(box, element):
                    held_out[name].add(element)
                elif set(element_layers(element, via_layers)) <= allowed and touches_element(box, element):
                    held_out[name].add(element)
                    held_part[name].append(outside_part(box, element))
            report.append('branch  %-40s from %s/%s to %s' % (
                plain, anchor[0], anchor[1], ' '.join('%s/%s' % term for term in joining)))
        else:
            plan.append(('keep', name, name))

    # A net on the routing layers alone whose Metal1 or Metal2 wiring, or a via to them, lies over or
    # within one track of a pin that takes a new connection is routed again whole, so that its wire does
    # not stand over the pin that the new connection must reach. A net with a pin of its own on that cell
    # stays, and so does a net of a block port, since the scratch holds no port pins.
    pin_shapes = read_pin_shapes(args.lef)
    reach = 480
    access = {'Metal1', 'Metal2'}
    joined_pins = []
    for terms in added.values():
        for inst, pin in terms:
            if inst not in components:
                continue
            master = components[inst][0]
            for layer, box in pin_shapes[master][pin]:
                x1, y1, x2, y2 = placed_box(components[inst], sizes[master], box)
                joined_pins.append((inst, (x1 - reach, y1 - reach, x2 + reach, y2 + reach)))
    if joined and not joined_pins:
        sys.exit('eco_metal: no LEF shapes for the pins that take new connections')
    joined_boxes = [components[inst][1] for inst in sorted(joined) if inst in components]
    planned = {name for _, name, _ in plan}
    for name in order:
        if name in planned or len(nets[name].terms) < 2 or not overlaps_boxes(nets[name].routing, joined_boxes):
            continue
        if any(inst == 'PIN' for inst, _ in nets[name].terms):
            continue
        elements = parse_routing(nets[name].routing, via_layers)
        layers = {layer for element in elements for layer in element_layers(element, via_layers)}
        own = {inst for inst, _ in nets[name].terms if inst in joined}
        over = [inst for inst, box in joined_pins if inst not in own for element in elements
                if set(element_layers(element, via_layers)) & access
                and boxes_meet(box, element_box(element, widths, via_layers))]
        if not layers or layers - allowed or not over:
            continue
        plan.append(('route', name, name))
        scratch_nets.append((name, nets[name].terms))
        cut_text[name] = net_text(nets[name], [])
        report.append('route   %-40s %d pins, old wiring on %s, over a pin of %s that takes a new connection' % (
            name, len(nets[name].terms), ' '.join(sorted(layers)), over[0]))

    # Window of the change
    insts = {inst for _, terms in scratch_nets for inst, _ in terms}
    for inst in insts:
        if inst not in components:
            sys.exit('eco_metal: no placed component %s' % inst)
    margin = args.margin * 1000
    window = (min(components[inst][1][0] for inst in insts) - margin,
              min(components[inst][1][1] for inst in insts) - margin,
              max(components[inst][1][2] for inst in insts) + margin,
              max(components[inst][1][3] for inst in insts) + margin)

    def overlaps(box):
        return box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3] and box[3] >= window[1]

    # Cut DEF
    body = []
    for name in order:
        body.append(cut_text.get(name, nets[name].text))
    with open(args.cut, 'w') as out:
        out.write(text[:start] + 'NETS %d ;\n' % len(order) + '\n'.join(body) + '\nEND NETS' + text[end:])

    # Scratch DEF: the held wiring in the window as special wiring
    routed_here = {name for kind, name, _ in plan if kind in ('route', 'clear')}
    # The held wiring of a branched net is named after its branch, so that a router marker between the two,
    # which are one net in the layout, can be told from one against another net
    branch_of = {name: branch for kind, name, branch in plan if kind == 'branch'}
    # Held wiring carries the pins of its own net in the window, so that the router takes a wire on a pin of
    # its own net for no marker, and its repair passes work on the new wiring alone. A pin that a scratch net
    # joins stays with that net.
    kept_components = [name for name, (_, box, _) in components.items() if overlaps(box)]
    kept_set = set(kept_components)
    scratch_terms = {term for _, terms in scratch_nets for term in terms}
    special = []
    held_count = 0
    for name in order:
        if name in routed_here:
            continue
        if name in cut_text:
            held_net = Net(name, cut_text[name])
        else:
            if not overlaps_any(nets[name].routing, window):
                continue
            held_net = nets[name]
        elements = parse_routing(held_net.routing, via_layers)
        pins = ''.join(' ( %s %s )' % term for term in held_net.terms
                       if term[0] in kept_set and term not in scratch_terms)
        lines = []
        for element in elements + held_part.get(name, []):
            if element in held_out.get(name, ()) or not overlaps(element_box(element, widths, via_layers)):
                continue
            lines.append(special_text(element, widths))
        if lines:
            held_count += 1
            held_name = 'eco_held_%d' % held_count
            if name in branch_of:
                held_name += '_of_' + branch_of[name]
            special.append('    - %s%s\n      + ROUTED %s\n      + USE SIGNAL ;' % (
                held_name, pins, '\n      NEW '.join(lines)))
    power_start = re.search(r'^SPECIALNETS (\d+) ;\n', text, re.M)
    power_end = text.index('\nEND SPECIALNETS', power_start.end())
    power = text[power_start.end():power_end]
    power_count = int(power_start.group(1))

    header = text[:text.index('\nREGIONS')] if '\nREGIONS' in text else text[:text.index('\nCOMPONENTS')]
    with open(args.scratch, 'w') as out:
        out.write(header + '\n')
        out.write('COMPONENTS %d ;\n' % len(kept_components))
        for name in kept_components:
            out.write(component_lines[name] + '\n')
        out.write('END COMPONENTS\n')
        out.write('SPECIALNETS %d ;\n' % (power_count + len(special)))
        out.write(power.rstrip('\n') + '\n')
        out.write('\n'.join(special) + '\nEND SPECIALNETS\n')
        out.write('NETS %d ;\n' % len(scratch_nets))
        for name, terms in scratch_nets:
            out.write('    - %s %s + USE SIGNAL ;\n' % (name, ' '.join('( %s %s )' % term for term in terms)))
        out.write('END NETS\nEND DESIGN\n')

    with open(args.plan, 'w') as out:
        for kind, name, scratch in plan:
            out.write('%s %s %s\n' % (kind, name, scratch))
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
        out.write('window %.2f %.2f %.2f %.2f um, %d components, %d held nets\n' % (
            tuple(value / 1000 for value in window) + (len(kept_components), held_count)))
    print(open(args.report).read(), end='')


def overlaps_any(routing, window):
    for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)', routing):
        if window[0] - 20000 <= int(x) <= window[2] + 20000 and window[1] - 20000 <= int(y) <= window[3] + 20000:
            return True
    return False


def special_text(element, widths):
    kind = element[0]
    if kind == 'via':
        _, layer, x, y, name = element
        return '%s 0 ( %d %d ) %s' % (layer, x, y, name)
    if kind == 'seg':
        _, layer, x1, y1, x2, y2 = element
        half = widths[layer] // 2
        if y1 == y2:
            x1, x2 = min(x1, x2) - half, max(x1, x2) + half
        else:
            y1, y2 = min(y1, y2) - half, max(y1, y2) + half
        return '%s %d ( %d %d ) ( %d %d )' % (layer, 2 * half, x1, y1, x2, y2)
    _, layer, x, y, dx1, dy1, dx2, dy2 = element
    x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
    if (y2 - y1) % 2:
        y2 += 1
    centre = (y1 + y2) // 2
    return '%s %d ( %d %d ) ( %d %d )' % (layer, y2 - y1, x1, centre, x2, centre)


VIA_PATH = re.compile(r'^\S+ \( -?\d+ -?\d+ \) \S+$')


def wiring_paths(routing):
    """The paths of a net's routing, each on one line with single spaces."""
    return [' '.join(path.split()) for path in re.split(r'\bNEW\b', routing) if path.strip()]


def pad_patches(new, kept, pads, reach=210):
    """Patches that join each new via's pad to an in-line pad of a kept via on the same layer."""
    patches = []
    for one in new:
        if one[0] != 'via' or one[4] not in pads:
            continue
        for other in kept:
            if other[0] != 'via' or other[4] not in pads or (other[2], other[3]) == (one[2], one[3]):
                continue
            for layer, box in pads[one[4]].items():
                if layer not in pads[other[4]]:
                    continue
                a = (one[2] + box[0], one[3] + box[1], one[2] + box[2], one[3] + box[3])
                o = pads[other[4]][layer]
                b = (other[2] + o[0], other[3] + o[1], other[2] + o[2], other[3] + o[3])
                in_column = a[0] == b[0] and a[2] == b[2] and max(a[1], b[1]) - min(a[3], b[3]) < reach
                in_row = a[1] == b[1] and a[3] == b[3] and max(a[0], b[0]) - min(a[2], b[2]) < reach
                if in_column or in_row:
                    union = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                    patches.append('%s ( %d %d ) RECT ( %d %d %d %d )' % (
                        layer, one[2], one[3], union[0] - one[2], union[1] - one[3],
                        union[2] - one[2], union[3] - one[3]))
    return patches


def splice(args):
    _, via_layers, _ = read_lef(args.lef)
    pads = read_via_pads(args.lef)
    patched = 0
    text = open(args.cut).read()
    via_layers.update(def_vias(text))
    start, end, nets, order = split_nets(text)
    routed_text = open(args.routed).read()
    via_layers.update(def_vias(routed_text))
    _, _, routed, _ = split_nets(routed_text)
    plan = [line.split() for line in open(args.plan) if line.strip()]
    for kind, name, scratch in plan:
        if kind in ('keep', 'clear'):
            continue
        if scratch not in routed or not routed[scratch].routing.strip():
            sys.exit('eco_metal: the router left %s unrouted' % scratch)
        wiring = routed[scratch].routing.strip()
        net = nets[name]
        if kind == 'route':
            nets[name] = Net(name, net.attributes + '\n      + ROUTED ' + wiring + ' ;')
        else:
            # A branch via on a via of the net's kept wiring is left out, since two cuts in one place are a
            # short to the router's checker and the kept via joins the layers already
            kept = set(wiring_paths(net.routing))
            paths = [path for path in wiring_paths(wiring) if not (VIA_PATH.match(path) and path in kept)]
            if not paths:
                sys.exit('eco_metal: the branch %s adds no wiring to %s' % (scratch, name))
            # A branch via whose pad lies in line with a pad of the net's kept wiring and less than the
            # routing layers' spacing (0.21 um) from it leaves a notch between the two, which the router did not see where the kept
            # via lies in the anchor's cell: a patch covers both pads
            patches = pad_patches(parse_routing(' NEW '.join(paths), via_layers),
                                  parse_routing(net.routing, via_layers), pads)
            paths += patches
            patched += len(patches)
            nets[name] = Net(name, net.text.rstrip().rstrip(';').rstrip() + '\n      NEW ' +
                             '\n      NEW '.join(paths) + ' ;')
    body = [nets[name].text for name in order]
    with open(args.out, 'w') as out:
        out.write(text[:start] + 'NETS %d ;\n' % len(order) + '\n'.join(body) + '\nEND NETS' + text[end:])
    print('eco_metal: %d nets spliced into %s, %d pad patches' % (
        sum(1 for kind, _, _ in plan if kind in ('route', 'branch')), args.out, patched))


def shapes_by_layer(path, via_layers):
    text = open(path).read()
    via_layers = dict(via_layers)
    via_layers.update(def_vias(text))
    layers = defaultdict(Counter)
    _, _, nets, order = split_nets(text)
    for name in order:
        for element in parse_routing(nets[name].routing, via_layers):
            for layer in element_layers(element, via_layers):
                layers[layer][element] += 1
    _, _, special, special_order = split_nets(text, 'SPECIALNETS')
    return layers, {name: special[name].text for name in special_order}


def layers(args):
    _, via_layers, _ = read_lef(args.lef)
    before, special_before = shapes_by_layer(args.start, via_layers)
    after, special_after = shapes_by_layer(args.final, via_layers)
    names = sorted(set(before) | set(after))
    changed = []
    with open(args.report, 'w') as out:
        out.write('%-10s %10s %10s %10s\n' % ('layer', 'shapes', 'removed', 'added'))
        for name in names:
            removed = sum((before[name] - after[name]).values())
            added = sum((after[name] - before[name]).values())
            out.write('%-10s %10d %10d %10d\n' % (name, sum(after[name].values()), removed, added))
            if removed or added:
                changed.append(name)
        special = sorted(name for name in set(special_before) | set(special_after)
                         if special_before.get(name) != special_after.get(name))
        out.write('special nets changed: %s\n' % (' '.join(special) or 'none'))
        out.write('signal wiring changed on: %s\n' % (' '.join(changed) or 'none'))
        out.write('signal wiring unchanged on: %s\n' % ' '.join(name for name in names if name not in changed))
    print(open(args.report).read(), end='')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)
    step = commands.add_parser('prepare')
    step.add_argument('--edited', required=True)
    step.add_argument('--changes', required=True)
    step.add_argument('--lef', nargs='+', required=True)
    step.add_argument('--layers', default='Metal1,Metal2,Metal3')
    step.add_argument('--margin', type=float, default=40.0)
    step.add_argument('--cut', required=True)
    step.add_argument('--scratch', required=True)
    step.add_argument('--plan', required=True)
    step.add_argument('--report', required=True)
    step = commands.add_parser('splice')
    step.add_argument('--cut', required=True)
    step.add_argument('--routed', required=True)
    step.add_argument('--lef', nargs='+', required=True)
    step.add_argument('--plan', required=True)
    step.add_argument('--out', required=True)
    step = commands.add_parser('layers')
    step.add_argument('--start', required=True)
    step.add_argument('--final', required=True)
    step.add_argument('--lef', nargs='+', required=True)
    step.add_argument('--report', required=True)
    args = parser.parse_args()
    {'prepare': prepare, 'splice': splice, 'layers': layers}[args.command](args)


if __name__ == '__main__':
    main()
