#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_room.py
# Other nets' M5 wires beside the tile's signal pins, from a routed DEF
# ------------------------------------------------------------------
# python3 scripts/analysis/pin_room.py build/flow/attn_tile/results/asap7/attn_tile/base/6_final.def
#
# For each band below the pin edge (0.34, 0.5 and 1 um), counts the
# signal pins whose nearest M5 wire of another net lies on the pin's own
# centre line, one track (0.048 um) or two tracks (0.096 um) away.
# Used in run R24 to judge how wide a pin's opening in the LEF could be.

import collections
import re
import sys


def main(path):
    text = open(path).read()
    die = re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text)
    if not die:
        sys.exit('no DIEAREA in ' + path)
    ytop = int(die.group(4))
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))

    pins = {}
    section = text[text.index('\nPINS'):text.index('END PINS')]
    for block in re.split(r'\n\s+- ', section)[1:]:
        if 'USE POWER' in block or 'USE GROUND' in block:
            continue
        net = re.search(r'\+ NET (\S+)', block).group(1)
        shape = re.search(r'LAYER M5 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', block)
        place = re.search(r'(?:PLACED|FIXED) \( (\d+) (\d+) \)', block)
        if shape and place:
            pins[net] = (int(place.group(1)) + int(shape.group(1)), int(place.group(1)) + int(shape.group(3)))
    if not pins:
        sys.exit('no M5 signal pin read from ' + path)

    nets = text[text.index('\nNETS'):text.index('END NETS')]
    segments = []
    for block in nets.split(';'):
        name = re.match(r'\s*- (\S+)', block)
        if not name:
            continue
        for m in re.finditer(r'(?:ROUTED|NEW) M5 (?:\d+ )?\( (\d+) (\d+)(?: \d+)? \)(?: \( (\S+) (\S+)(?: \d+)? \))?', block):
            x1, y1 = int(m.group(1)), int(m.group(2))
            x2 = x1 if m.group(3) in (None, '*') else int(m.group(3))
            y2 = y1 if m.group(4) in (None, '*') else int(m.group(4))
            segments.append((name.group(1), min(x1, x2), max(x1, x2), max(y1, y2)))

    track = 48 * units // 1000
    for band_um in (0.34, 0.5, 1.0):
        band = int(band_um * units)
        near = [s for s in segments if s[3] > ytop - band]
        counts = collections.Counter()
        for net, (x0, x1) in pins.items():
            centre = (x0 + x1) / 2
            best = None
            for other, a, b, _ in near:
                if other == net:
                    continue
                dx = 0 if a <= centre <= b else min(abs(a - centre), abs(b - centre))
                best = dx if best is None else min(best, dx)
            if best is not None:
                counts[round(best / track)] += 1
        print('band %.2f um: pins with another net on M5 at 0 / 1 / 2 tracks: %d / %d / %d of %d'
              % (band_um, counts[0], counts[1], counts[2], len(pins)))


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: pin_room.py ROUTED.def')
    main(sys.argv[1])
