#!/usr/bin/env python3
"""Routing demand map from a global route's guides (scripts/route_demand.tcl).

Counts, for each gcell, the guides that run through it on the horizontal
layers (met1, met3) and on the vertical ones (met2, met4), and divides by
the nominal tracks of a gcell after the flow's layer adjustments (no
allowance for cell pins, the power grid or macros). Writes the map as a PNG
(the larger of the two ratios: blue under 0.5, green to 0.8, yellow to 1.0,
red to 1.3, magenta above) and prints the mean ratios of named regions.

usage: route_demand.py GUIDES PNG [REGIONS]
REGIONS: lines of "name x0 y0 x1 y1" in um.
"""
import struct
import sys
import zlib

import numpy as np

GCELL = 6900          # dbu, 15 met1 pitches
DIE = (2731480, 1765280)
ADJUST = {'met1': 0.3, 'met2': 0.25, 'met3': 0.1, 'met4': 0.1}
PITCH = {'met1': 340, 'met2': 460, 'met3': 680, 'met4': 920}
HORIZONTAL, VERTICAL = ('met1', 'met3'), ('met2', 'met4')


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    width, height = DIE[0] // GCELL + 1, DIE[1] // GCELL + 1
    h = np.zeros((height, width))
    v = np.zeros((height, width))
    guides = 0
    for line in open(sys.argv[1]):
        parts = line.split()
        if len(parts) != 5:
            if parts and parts[0] not in '()' and len(parts) != 1:
                sys.exit('route_demand: unparsed line: ' + line.strip())
            continue
        x0, y0, x1, y1 = map(int, parts[:4])
        layer = parts[4]
        gx0, gx1 = x0 // GCELL, (x1 - 1) // GCELL
        gy0, gy1 = y0 // GCELL, (y1 - 1) // GCELL
        if layer in HORIZONTAL and gx1 > gx0:
            h[gy0:gy1 + 1, gx0:gx1 + 1] += 1
        elif layer in VERTICAL and gy1 > gy0:
            v[gy0:gy1 + 1, gx0:gx1 + 1] += 1
        guides += 1
    if guides == 0:
        sys.exit('route_demand: no guides read')
    cap_h = sum((1 - ADJUST[l]) * GCELL / PITCH[l] for l in HORIZONTAL)
    cap_v = sum((1 - ADJUST[l]) * GCELL / PITCH[l] for l in VERTICAL)
    rh, rv = h / cap_h, v / cap_v
    print('route_demand: %d guides, nominal tracks a gcell %.1f horizontal, %.1f vertical'
          % (guides, cap_h, cap_v))
    ratio = np.maximum(rh, rv)
    image = np.zeros(ratio.shape + (3,), dtype=np.uint8)
    for low, high, colour in ((0, 0.5, (20, 20, 80)), (0.5, 0.8, (30, 140, 60)),
                              (0.8, 1.0, (230, 210, 40)), (1.0, 1.3, (230, 40, 30)),
                              (1.3, 1e9, (240, 0, 240))):
        image[(ratio >= low) & (ratio < high)] = colour
    image = image[::-1].repeat(3, 0).repeat(3, 1)
    raw = b''.join(b'\x00' + row.tobytes() for row in image)

    def chunk(kind, data):
        return (struct.pack('>I', len(data)) + kind + data
                + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff))
    with open(sys.argv[2], 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n'
                  + chunk(b'IHDR', struct.pack('>IIBBBBB', image.shape[1], image.shape[0], 8, 2, 0, 0, 0))
                  + chunk(b'IDAT', zlib.compress(raw, 6)) + chunk(b'IEND', b''))
    if len(sys.argv) > 3:
        print('%-36s %10s %10s %8s %8s' % ('region', 'horizontal', 'vertical', 'h > 1', 'v > 1'))
        for line in open(sys.argv[3]):
            if not line.strip() or line.startswith('#'):
                continue
            name, *box = line.rsplit(None, 4)
            x0, y0, x1, y1 = (int(float(b) * 1000) // GCELL for b in box)
            sh, sv = rh[y0:y1, x0:x1], rv[y0:y1, x0:x1]
            if sh.size == 0:
                sys.exit('route_demand: empty region ' + name)
            print('%-36s %10.2f %10.2f %7.0f%% %7.0f%%'
                  % (name, sh.mean(), sv.mean(), 100 * (sh > 1).mean(), 100 * (sv > 1).mean()))


if __name__ == '__main__':
    main()
