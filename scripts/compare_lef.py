#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef.py    Pin and size agreement of two LEF abstracts
# ----------------------------------------------------------------------------
"""Holds LEF abstracts to a reference abstract of the same block.

Every macro must have the same SIZE, and every pin the same name, direction, use, and shapes on each
layer. Obstructions and antenna figures may differ. Exits 1 and lists each difference if an abstract
disagrees with the reference, and 2 if any cannot be read.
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


def compare_pin(name, first, second, differences):
    for key in ("direction", "use"):
        if first[key] != second[key]:
            differences.append(f"PIN {name}: {key} {first[key]} in the reference, {second[key]} in the other")
    if first["ports"] == second["ports"]:
        return
    only_first = sorted(set(flat(first["ports"])) - set(flat(second["ports"])))
    only_second = sorted(set(flat(second["ports"])) - set(flat(first["ports"])))
    if only_first or only_second:
        differences.append(f"PIN {name}: shapes differ, only in the reference: {'; '.join(only_first[:4]) or 'none'}, "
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF abstract held as right")
    parser.add_argument("others", nargs="+", metavar="other", help="LEF abstract held to it")
    arguments = parser.parse_args()

    try:
        reference = read_lef(arguments.reference)
        others = [(path, read_lef(path)) for path in arguments.others]
    except (Unreadable, OSError) as error:
        print(f"compare_lef: cannot run: {error}")
        return 2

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
