#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py    PNG of a change's routed nets
# ----------------------------------------------------------------------------
"""Draws the macros, the given nets' routed wiring by layer (Metal1 blue, Metal2 red, Metal3 green, Metal4 purple,
Metal5 orange) and the instances on them, as a drawing in ImageMagick's vector format that the convert command
renders to PNG. The picture has no text, since the machine's ImageMagick has no font."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile

COLOURS = {'Metal1': '#1f77b4', 'Metal2': '#d62728', 'Metal3': '#2ca02c', 'Metal4': '#9467bd', 'Metal5': '#ff7f0e'}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--nets', nargs='+', required=True, help='net name patterns')
    parser.add_argument('--area', nargs=4, type=float, required=True, help='x0 y0 x1 y1 in um')
    parser.add_argument('--scale', type=float, default=2.0, help='um per pixel')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files that give the macros\' sizes')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    x0, y0, x1, y1 = args.area
    width = int((x1 - x0) / args.scale)
    height = int((y1 - y0) / args.scale)

    def pixel(x, y):
        return ((x / units - x0) / args.scale, height - (y / units - y0) / args.scale)

    draw = ['viewbox 0 0 %d %d' % (width, height), 'fill white', 'rectangle 0 0 %d %d' % (width, height)]

    # Macros, with their sizes from the LEF
    sizes = {}
    for path in args.lef:
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', open(path).read(), re.S | re.M):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)) * units, float(size.group(2)) * units)
    draw.append('fill #d9d9d9 stroke #808080 stroke-width 1')
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', text):
        if match.group(2) not in sizes:
            continue
        size_x, size_y = sizes[match.group(2)]
        if match.group(5) in ('R90', 'R270', 'MXR90', 'MYR90'):
            size_x, size_y = size_y, size_x
        left, top = pixel(int(match.group(3)), int(match.group(4)) + size_y)
        right, bottom = pixel(int(match.group(3)) + size_x, int(match.group(4)))
        draw.append('rectangle %.1f %.1f %.1f %.1f' % (left, top, right, bottom))

    # Nets
    section = text[text.index('\nNETS '):text.index('END NETS')]
    found = 0
    places = set()
    for block in re.split(r'\n\s*- ', section)[1:]:
        name = block.split(None, 1)[0].replace('\\', '')
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.nets):
            continue
        found += 1
        for inst in re.findall(r'\(\s*(\S+)\s+\S+\s*\)', block.split('+ ROUTED')[0]):
            if inst != 'PIN':
                places.add(inst.replace('\\', ''))
        for layer, points in re.findall(r'(?:ROUTED|NEW)\s+(Metal\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)', block):
            coordinates = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)', points)
            previous = None
            for x, y in coordinates:
                x = previous[0] if x == '*' else int(x)
                y = previous[1] if y == '*' else int(y)
                if previous and (x, y) != previous:
                    a = pixel(*previous)
                    b = pixel(x, y)
                    draw.append('stroke %s stroke-width 2 line %.1f %.1f %.1f %.1f' % (COLOURS.get(layer, 'black'), a[0], a[1], b[0], b[1]))
                previous = (x, y)
    if not found:
        sys.exit('eco_picture: no net matches %s' % ' '.join(args.nets))

    # Instances on the nets
    draw.append('stroke black stroke-width 1 fill #ffd700')
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text):
        if match.group(1).replace('\\', '') in places:
            x, y = pixel(int(match.group(3)), int(match.group(4)))
            draw.append('rectangle %.1f %.1f %.1f %.1f' % (x - 3, y - 3, x + 3, y + 3))

    with tempfile.NamedTemporaryFile('w', suffix='.mvg') as drawing:
        drawing.write('\n'.join(draw) + '\n')
        drawing.flush()
        subprocess.run(['convert', '-size', '%dx%d' % (width, height), 'mvg:' + drawing.name, args.out], check=True)
    print('eco_picture: %d nets, %d instances, %s' % (found, len(places), args.out))


if __name__ == '__main__':
    main()
