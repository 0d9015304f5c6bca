#!/usr/bin/env python3
"""Map of the detailed router's markers from its DRC report.

Reads a report that detailed_route writes (-output_drc, or the report of
an iteration, drc.rpt-N.rpt), counts the markers in squares of 34.5 um
(five gcells), and writes the map as a PNG: grey where nothing lies, then
blue for 1 to 4 markers a square, green to 19, yellow to 49, red to 149 and
magenta above. Prints the count by layer and, with REGIONS, the count in
each named region. With OUTLINES, it also prints the markers that lie
inside each outline and how many of them name that outline's instance (an
obstruction of the macro) among their sources. Fails on an empty report or
a line it cannot read.

usage: route_markers.py REPORT PNG [REGIONS [OUTLINES]]
REGIONS: lines of "name x0 y0 x1 y1" in um. OUTLINES, in the same form
(the macros, for example), are drawn in black.
"""
import re
import struct
import sys
import zlib
from collections import Counter

import numpy as np

DIE = (2731.48, 1765.28)
SQUARE = 34.5
BOX = re.compile(r'^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$')


def read_boxes(path):
    boxes = []
    for line in open(path):
        if not line.strip() or line.startswith('#'):
            continue
        name, *box = line.rsplit(None, 4)
        if len(box) != 4:
            sys.exit('route_markers: unparsed line in %s: %s' % (path, line.strip()))
        boxes.append((name, tuple(map(float, box))))
    if not boxes:
        sys.exit('route_markers: no boxes in ' + path)
    return boxes


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    width, height = int(DIE[0] // SQUARE) + 1, int(DIE[1] // SQUARE) + 1
    grid = np.zeros((height, width))
    points = []
    layers = Counter()
    sources = []
    current = ''
    for line in open(sys.argv[1]):
        stripped = line.strip()
        if stripped.startswith('srcs:'):
            current = stripped.replace('\\', '')
            continue
        if not stripped or stripped.startswith(('violation type:', 'comment:')):
            continue
        match = BOX.match(line)
        if not match:
            sys.exit('route_markers: unparsed line: ' + stripped)
        x0, y0, x1, y1 = map(float, match.groups()[:4])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        points.append((x, y))
        sources.append(current)
        current = ''
        layers[match.group(5)] += 1
        grid[min(height - 1, int(y // SQUARE)), min(width - 1, int(x // SQUARE))] += 1
    if not points:
        sys.exit('route_markers: no markers read')
    print('route_markers: %d markers; by layer: %s'
          % (len(points), ', '.join('%s %d' % item for item in sorted(layers.items()))))
    image = np.full(grid.shape + (3,), 200, dtype=np.uint8)
    for low, high, colour in ((1, 5, (40, 60, 200)), (5, 20, (30, 150, 60)), (20, 50, (230, 210, 40)),
                              (50, 150, (230, 40, 30)), (150, 1e12, (240, 0, 240))):
        image[(grid >= low) & (grid < high)] = colour
    image = image.repeat(8, 0).repeat(8, 1)
    if len(sys.argv) > 4:
        scale = 8 / SQUARE
        for name, box in read_boxes(sys.argv[4]):
            x0, y0, x1, y1 = (int(round(value * scale)) for value in box)
            x1, y1 = min(x1, image.shape[1] - 1), min(y1, image.shape[0] - 1)
            image[y0:y1 + 1, x0] = image[y0:y1 + 1, x1] = 0
            image[y0, x0:x1 + 1] = image[y1, x0:x1 + 1] = 0
    image = image[::-1]
    raw = b''.join(b'\x00' + row.tobytes() for row in image)

    def chunk(kind, data):
        return (struct.pack('>I', len(data)) + kind + data
                + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff))
    with open(sys.argv[2], 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n'
                  + chunk(b'IHDR', struct.pack('>IIBBBBB', image.shape[1], image.shape[0], 8, 2, 0, 0, 0))
                  + chunk(b'IDAT', zlib.compress(raw, 6)) + chunk(b'IEND', b''))
    if len(sys.argv) > 3:
        xs = np.array([p[0] for p in points])
        ys = np.array([p[1] for p in points])
        counted = 0
        print('%-44s %8s %6s' % ('region', 'markers', 'share'))
        for name, (x0, y0, x1, y1) in read_boxes(sys.argv[3]):
            inside = int(((xs >= x0) & (xs < x1) & (ys >= y0) & (ys < y1)).sum())
            counted += inside
            print('%-44s %8d %5.1f%%' % (name, inside, 100.0 * inside / len(points)))
        print('%-44s %8d %5.1f%%' % ('elsewhere (or in two regions)', len(points) - counted,
                                     100.0 * (len(points) - counted) / len(points)))
    if len(sys.argv) > 4:
        print('%-44s %8s %12s' % ('inside the outline', 'markers', 'its instance'))
        for name, (x0, y0, x1, y1) in read_boxes(sys.argv[4]):
            inside = [i for i, (x, y) in enumerate(points) if x0 <= x < x1 and y0 <= y < y1]
            named = sum(1 for i in inside if ('inst:' + name + '.') in sources[i]
                        or sources[i].endswith('inst:' + name) or ('inst:' + name + ' ') in sources[i])
            print('%-44s %8d %12d' % (name, len(inside), named))


if __name__ == '__main__':
    main()
