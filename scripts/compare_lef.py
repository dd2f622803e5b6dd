#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef.py    Pin and size agreement of two LEF abstracts
# ----------------------------------------------------------------------------
"""Holds LEF abstracts to a reference abstract of the same block.

Every macro must have the same SIZE, and every pin the same name, direction, use, and shapes on each
layer. Obstructions and antenna figures may differ. Exits 1 and lists each difference if an abstract
disagrees with the reference, and 2 if any cannot be read.

With --other-outline the abstracts may be of another height. North pins must then equal the reference's
once moved by the difference of the heights, south pins must equal them as they are, and west and east
pins must come in the same order along their edge with the same layers and shapes. Power and ground
shapes on the north edge move with it, and those that run from edge to edge end on it.

With --east-edge-in the abstracts keep the height and may be narrower. Every signal pin must keep its
shapes, and the power and ground shapes must be the reference's that lie west of the new east edge; those
within --east-margin of it may be missing, since the other's core ends there.
"""

import argparse
import os
import re
import sys


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def tokens(path):
    if not os.path.exists(path):
        raise Unreadable(f"no LEF {path}")
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Stream:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise Unreadable(f"{self.path}: ends inside a MACRO")
        word = self.words[self.at]
        self.at += 1
        return word

    def statement(self):
        """The words up to the next semicolon, which is consumed."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)


def number(text, path):
    try:
        return f"{float(text):.4f}"
    except ValueError:
        raise Unreadable(f"{path}: '{text}' is not a number")


def shape(kind, words, path):
    if words[:1] == ["MASK"]:
        words = words[2:]
    values = [number(word, path) for word in words]
    if kind == "RECT":
        if len(values) != 4:
            raise Unreadable(f"{path}: RECT with {len(values)} values")
        x_values = sorted(values[0::2], key=float)
        y_values = sorted(values[1::2], key=float)
        values = [x_values[0], y_values[0], x_values[1], y_values[1]]
    elif len(values) < 6 or len(values) % 2:
        raise Unreadable(f"{path}: {kind} with {len(values)} values")
    return f"{kind} {' '.join(values)}"


def read_port(stream):
    """The shapes of one PORT block, as sorted 'LAYER KIND values' strings."""
    shapes = []
    layer = None
    while True:
        word = stream.next()
        if word == "END":
            return tuple(sorted(shapes))
        words = stream.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise Unreadable(f"{stream.path}: {word} before any LAYER")
            shapes.append(f"{layer} {shape(word, words, stream.path)}")
        elif word == "VIA":
            shapes.append(f"VIA {' '.join(words)}")
        elif word not in ("CLASS", "WIDTH"):
            raise Unreadable(f"{stream.path}: '{word}' in a PORT is not read")


def read_pin(stream, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                raise Unreadable(f"{stream.path}: PIN {name} ends under another name")
            pin["ports"].sort()
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(stream))
            continue
        words = stream.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = " ".join(words)


def read_obstructions(stream):
    shapes = []
    layer = None
    while True:
        word = stream.next()
        if word == "END":
            return sorted(shapes)
        words = stream.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            shapes.append(f"{layer} {shape(word, words, stream.path)}")


def read_macro(stream, name):
    macro = {"size": None, "pins": {}, "obstructions": []}
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                raise Unreadable(f"{stream.path}: MACRO {name} ends under another name")
            break
        if word == "PIN":
            pin = stream.next()
            if pin in macro["pins"]:
                raise Unreadable(f"{stream.path}: PIN {pin} twice in MACRO {name}")
            macro["pins"][pin] = read_pin(stream, pin)
        elif word == "OBS":
            macro["obstructions"] += read_obstructions(stream)
        elif word == "SIZE":
            words = stream.statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unreadable(f"{stream.path}: SIZE {' '.join(words)}")
            macro["size"] = f"{number(words[0], stream.path)} BY {number(words[2], stream.path)}"
        else:
            stream.statement()
    if macro["size"] is None:
        raise Unreadable(f"{stream.path}: MACRO {name} has no SIZE")
    for pin_name, pin in macro["pins"].items():
        if pin["direction"] is None or not pin["ports"]:
            raise Unreadable(f"{stream.path}: PIN {pin_name} has no DIRECTION or no PORT")
    return macro


def read_lef(path):
    stream = Stream(path)
    macros = {}
    while stream.at < len(stream.words):
        if stream.next() == "MACRO":
            name = stream.next()
            macros[name] = read_macro(stream, name)
    if not macros:
        raise Unreadable(f"{path}: no MACRO")
    return macros


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def flat(ports):
    return sorted(shape for port in ports for shape in port)


def compare_pin(name, first, second, differences, reference="the reference"):
    for key in ("direction", "use"):
        if first[key] != second[key]:
            differences.append(f"PIN {name}: {key} {first[key]} in {reference}, {second[key]} in the other")
    if first["ports"] == second["ports"]:
        return
    only_first = sorted(set(flat(first["ports"])) - set(flat(second["ports"])))
    only_second = sorted(set(flat(second["ports"])) - set(flat(first["ports"])))
    if only_first or only_second:
        differences.append(f"PIN {name}: shapes differ, only in {reference}: {'; '.join(only_first[:4]) or 'none'}, "
                           f"only in the other: {'; '.join(only_second[:4]) or 'none'}")
    else:
        differences.append(f"PIN {name}: the same shapes fall into other PORT groups")


def compare(reference, other):
    differences = []
    notes = []
    for name in sorted(set(reference) | set(other)):
        if name not in other or name not in reference:
            differences.append(f"MACRO {name} only in the {'reference' if name in reference else 'other'}")
            continue
        first, second = reference[name], other[name]
        if first["size"] != second["size"]:
            differences.append(f"MACRO {name}: SIZE {first['size']} in the reference, {second['size']} in the other")
        for pin in sorted(set(first["pins"]) | set(second["pins"])):
            if pin not in second["pins"] or pin not in first["pins"]:
                differences.append(f"PIN {pin}: only in the {'reference' if pin in first['pins'] else 'other'}")
                continue
            compare_pin(pin, first["pins"][pin], second["pins"][pin], differences)
        if first["obstructions"] != second["obstructions"]:
            notes.append(f"MACRO {name}: the obstructions differ; they are not compared")
    return differences, notes


# ----------------------------------------------------------------------------
# Comparison across a change of outline
# ----------------------------------------------------------------------------

EDGES = ("north", "south", "west", "east")
NEAR = 5e-5


def bounds(text):
    """Layer and box of a 'LAYER KIND values' shape; None for a via."""
    words = text.split()
    if words[0] == "VIA":
        return None
    values = [float(word) for word in words[2:]]
    x_values, y_values = values[0::2], values[1::2]
    return words[0], min(x_values), min(y_values), max(x_values), max(y_values)


def shifted(text, offset):
    words = text.split()
    values = [float(word) for word in words[2:]]
    values[1::2] = [value + offset for value in values[1::2]]
    return " ".join(words[:2] + [f"{value:.4f}" for value in values])


def rail_shape(text, height, offset):
    """A power or ground shape in the other outline: moved with the north edge if it touches that edge
    alone, stretched to it if it also touches the south edge, and as it is on the south edge."""
    box = bounds(text)
    if box is None:
        return None
    north = abs(box[4] - height) < NEAR
    south = abs(box[2]) < NEAR
    if north and south:
        words = text.split()
        if words[1] != "RECT":
            return None
        return " ".join(words[:2] + [words[2], words[3], words[4], f"{height + offset:.4f}"])
    if north:
        return shifted(text, offset)
    return text if south else None


def edge_of(pin, width, height):
    """The one edge that every shape of a signal pin touches, or None."""
    common = set(EDGES)
    for text in flat(pin["ports"]):
        box = bounds(text)
        if box is None:
            return None
        _, x_low, y_low, x_high, y_high = box
        touched = {"north": abs(y_high - height) < NEAR, "south": abs(y_low) < NEAR,
                   "west": abs(x_low) < NEAR, "east": abs(x_high - width) < NEAR}
        common &= {edge for edge, touches in touched.items() if touches}
    return common.pop() if len(common) == 1 else None


def lowest(pin):
    return min(bounds(text)[2] for text in flat(pin["ports"]))


def side_shapes(pin):
    """The shapes of a pin on a west or east edge, each moved down to y = 0."""
    return sorted(shifted(text, -bounds(text)[2]) for text in flat(pin["ports"]))


def moved_pin(pin, transform):
    ports = [tuple(sorted(transform(text) for text in port)) for port in pin["ports"]]
    return {"direction": pin["direction"], "use": pin["use"], "ports": sorted(ports)}


def compare_side(edge, first, second, differences):
    """Pins of a west or east edge: the same names from south to north, and each with the same direction,
    use, layers and shapes."""
    order_first = sorted(first, key=lambda name: (lowest(first[name]), name))
    order_second = sorted(second, key=lambda name: (lowest(second[name]), name))
    for place, (name_first, name_second) in enumerate(zip(order_first, order_second), start=1):
        if name_first != name_second:
            differences.append(f"PIN {name_second}: {edge} pin {place} from the south in the other, where the "
                               f"reference has PIN {name_first}")
    for name in order_first:
        pin_first, pin_second = first[name], second[name]
        for key in ("direction", "use"):
            if pin_first[key] != pin_second[key]:
                differences.append(f"PIN {name}: {key} {pin_first[key]} in the reference, "
                                   f"{pin_second[key]} in the other")
        if side_shapes(pin_first) != side_shapes(pin_second):
            differences.append(f"PIN {name}: {edge} pin shapes differ in layer or size, "
                               f"{'; '.join(side_shapes(pin_first))} in the reference, "
                               f"{'; '.join(side_shapes(pin_second))} in the other (each moved to y = 0)")


def compare_outline(reference, other):
    differences = []
    sizes = []
    notes = []
    counts = {edge: 0 for edge in EDGES + ("rails",)}
    for name in sorted(set(reference) | set(other)):
        if name not in other or name not in reference:
            differences.append(f"MACRO {name} only in the {'reference' if name in reference else 'other'}")
            continue
        first, second = reference[name], other[name]
        width, height = (float(value) for value in first["size"].split(" BY "))
        other_width, other_height = (float(value) for value in second["size"].split(" BY "))
        offset = other_height - height
        if abs(other_width - width) > NEAR:
            differences.append(f"MACRO {name}: width {width:.4f} in the reference, {other_width:.4f} in the other; "
                               f"only the height may change")
        sizes.append(f"MACRO {name}: SIZE {first['size']} in the reference, {second['size']} in the other, "
                     f"north pins moved by {offset:.4f}")

        sides = {"west": ({}, {}), "east": ({}, {})}
        for pin in sorted(set(first["pins"]) | set(second["pins"])):
            if pin not in second["pins"] or pin not in first["pins"]:
                differences.append(f"PIN {pin}: only in the {'reference' if pin in first['pins'] else 'other'}")
                continue
            pin_first, pin_second = first["pins"][pin], second["pins"][pin]

            if pin_first["use"] in ("POWER", "GROUND"):
                fitted = lambda text: rail_shape(text, height, offset)
                if any(fitted(text) is None for text in flat(pin_first["ports"])):
                    differences.append(f"PIN {pin}: a {pin_first['use'].lower()} shape off the north and south "
                                       f"edges cannot be held across the outline")
                    continue
                compare_pin(pin, moved_pin(pin_first, fitted), pin_second, differences,
                            "the reference fitted to the outline")
                counts["rails"] += 1
                continue

            edge = edge_of(pin_first, width, height)
            other_edge = edge_of(pin_second, other_width, other_height)
            if edge is None or other_edge != edge:
                differences.append(f"PIN {pin}: on the {edge or 'no single'} edge in the reference, "
                                   f"the {other_edge or 'no single'} edge in the other")
                continue
            counts[edge] += 1
            if edge == "north":
                compare_pin(pin, moved_pin(pin_first, lambda text: shifted(text, offset)), pin_second, differences,
                            "the reference moved")
            elif edge == "south":
                compare_pin(pin, pin_first, pin_second, differences)
            else:
                sides[edge][0][pin] = pin_first
                sides[edge][1][pin] = pin_second

        for edge, (side_first, side_second) in sides.items():
            compare_side(edge, side_first, side_second, differences)
        if first["obstructions"] != second["obstructions"]:
            notes.append(f"MACRO {name}: the obstructions differ; they are not compared")
    return differences, sizes, notes, counts


# ----------------------------------------------------------------------------
# Comparison with the east edge moved in
# ----------------------------------------------------------------------------

def compare_east_edge(reference, other, margin=0.0):
    """The other abstract keeps the height and every signal pin shape, and its east edge lies further in. The
    power and ground shapes are the reference's that lie west of the new east edge, where those that lie within
    margin of it may be missing, since the other's core ends there."""
    differences = []
    sizes = []
    notes = []
    counts = {edge: 0 for edge in EDGES + ("rails",)}
    for name in sorted(set(reference) | set(other)):
        if name not in other or name not in reference:
            differences.append(f"MACRO {name} only in the {'reference' if name in reference else 'other'}")
            continue
        first, second = reference[name], other[name]
        width, height = (float(value) for value in first["size"].split(" BY "))
        other_width, other_height = (float(value) for value in second["size"].split(" BY "))
        if abs(other_height - height) > NEAR or other_width > width + NEAR:
            differences.append(f"MACRO {name}: SIZE {second['size']} in the other, where only the east edge may "
                               f"move in from {first['size']}")
        sizes.append(f"MACRO {name}: SIZE {first['size']} in the reference, {second['size']} in the other, "
                     f"east edge moved in by {width - other_width:.4f}")

        for pin in sorted(set(first["pins"]) | set(second["pins"])):
            if pin not in second["pins"] or pin not in first["pins"]:
                differences.append(f"PIN {pin}: only in the {'reference' if pin in first['pins'] else 'other'}")
                continue
            pin_first, pin_second = first["pins"][pin], second["pins"][pin]

            if pin_first["use"] in ("POWER", "GROUND"):
                boxes = [bounds(text) for text in flat(pin_first["ports"])]
                if any(box is None or box[1] < other_width - NEAR < box[3] for box in boxes):
                    differences.append(f"PIN {pin}: a {pin_first['use'].lower()} shape crosses the new east edge")
                    continue
                for key in ("direction", "use"):
                    if pin_first[key] != pin_second[key]:
                        differences.append(f"PIN {pin}: {key} {pin_first[key]} in the reference, "
                                           f"{pin_second[key]} in the other")
                needed = {text for text in flat(pin_first["ports"]) if bounds(text)[3] <= other_width - margin + NEAR}
                allowed = {text for text in flat(pin_first["ports"]) if bounds(text)[3] <= other_width + NEAR}
                shapes = set(flat(pin_second["ports"]))
                missing, extra = sorted(needed - shapes), sorted(shapes - allowed)
                if missing or extra:
                    differences.append(f"PIN {pin}: shapes differ from the reference cut at the new east edge, "
                                       f"missing: {'; '.join(missing[:4]) or 'none'}, "
                                       f"not in the reference: {'; '.join(extra[:4]) or 'none'}")
                counts["rails"] += 1
                continue

            edge = edge_of(pin_first, width, height)
            if edge is None or edge == "east":
                differences.append(f"PIN {pin}: on the {edge or 'no single'} edge in the reference, which the "
                                   f"east edge's move cannot keep")
                continue
            counts[edge] += 1
            compare_pin(pin, pin_first, pin_second, differences)
        if first["obstructions"] != second["obstructions"]:
            notes.append(f"MACRO {name}: the obstructions differ; they are not compared")
    return differences, sizes, notes, counts


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main_outline(arguments, reference, others, compared=compare_outline, change="the change of outline"):
    failed = 0
    for path, other in others:
        # A fault of the comparison itself must not pass for a difference
        try:
            differences, sizes, notes, counts = compared(reference, other)
        except Exception as error:
            print(f"compare_lef: cannot run: {path}: {type(error).__name__}: {error}")
            return 2
        for size in sizes:
            print(f"compare_lef: {path}: {size}")
        for difference in differences:
            print(f"FAIL {path}: {difference}")
        for note in notes:
            print(f"note: {path}: {note}")
        print(f"compare_lef: {path}: north {counts['north']}, south {counts['south']}, west {counts['west']}, "
              f"east {counts['east']} signal pins and {counts['rails']} power and ground pins compared")
        if differences:
            print(f"compare_lef: {path}: {len(differences)} differences from {arguments.reference} "
                  f"across {change}")
            failed += 1
        else:
            print(f"compare_lef: {path} agrees with {arguments.reference} across {change}")
    if failed:
        print(f"compare_lef: {failed} of {len(others)} abstracts differ from the reference")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reference", help="LEF abstract held as right")
    parser.add_argument("others", nargs="+", metavar="other", help="LEF abstract held to it")
    parser.add_argument("--other-outline", action="store_true",
                        help="the others may be of another height (see above)")
    parser.add_argument("--east-edge-in", action="store_true",
                        help="the others keep the height and every signal pin, with the east edge further in")
    parser.add_argument("--east-margin", type=float, default=0.0,
                        help="with --east-edge-in, the others' margin east of their core, in um, within which the "
                             "reference's power and ground shapes may be missing")
    arguments = parser.parse_args()

    try:
        reference = read_lef(arguments.reference)
        others = [(path, read_lef(path)) for path in arguments.others]
    except (Unreadable, OSError) as error:
        print(f"compare_lef: cannot run: {error}")
        return 2

    if arguments.other_outline:
        return main_outline(arguments, reference, others)
    if arguments.east_edge_in:
        return main_outline(arguments, reference, others,
                            lambda first, second: compare_east_edge(first, second, arguments.east_margin),
                            "the move of the east edge")

    pins = sum(len(macro["pins"]) for macro in reference.values())
    shapes = sum(len(flat(pin["ports"])) for macro in reference.values() for pin in macro["pins"].values())
    sizes = ", ".join(f"{name} {macro['size']}" for name, macro in sorted(reference.items()))
    failed = 0
    for path, other in others:
        differences, notes = compare(reference, other)
        for difference in differences:
            print(f"FAIL {path}: {difference}")
        for note in notes:
            print(f"note: {path}: {note}")
        if differences:
            print(f"compare_lef: {path}: {len(differences)} differences from {arguments.reference}")
            failed += 1
        else:
            print(f"compare_lef: {path} agrees with {arguments.reference}: {sizes}, {pins} pins, {shapes} pin shapes")
    if failed:
        print(f"compare_lef: {failed} of {len(others)} abstracts differ from the reference")
        return 1
    print(f"compare_lef: all {len(others) + 1} abstracts agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
