#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_keepout.py  Sensor keep-out cut out of the top's abstract
# ----------------------------------------------------------------------------
#
# lef_keepout.py LEF TARGETS
#
# write_abstract_lef covers each used layer with one obstruction over the
# core, the keep-out included, where chip integration places the sensor.
# Every obstruction rectangle that holds the keep-out is split into the parts
# around it.

import re
import sys
import tomllib

RECT = re.compile(r'^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$')


def fail(message):
    sys.exit(f'lef_keepout.py: {message}')


def around(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    parts = [(x0, y0, hx0, y1), (hx1, y0, x1, y1), (hx0, y0, hx1, hy0), (hx0, hy1, hx1, y1)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def main():
    if len(sys.argv) != 3:
        fail('usage: lef_keepout.py LEF TARGETS')
    lef, targets = sys.argv[1:]
    with open(targets, 'rb') as handle:
        keepouts = tomllib.load(handle).get('keepout', [])
    if len(keepouts) != 1:
        fail(f'{targets} gives {len(keepouts)} keep-outs, expected 1')
    hole = tuple(float(value) for value in keepouts[0]['rect'])

    lines = open(lef).read().split('\n')
    output = []
    in_obs = False
    cut = 0
    for line in lines:
        stripped = line.strip()
        if stripped == 'OBS':
            in_obs = True
        elif in_obs and stripped == 'END':
            in_obs = False
        match = RECT.match(line) if in_obs else None
        if match:
            rect = tuple(float(value) for value in match.group(2, 3, 4, 5))
            if rect[0] <= hole[0] and rect[1] <= hole[1] and rect[2] >= hole[2] and rect[3] >= hole[3]:
                output.extend(f'{match.group(1)}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;' for x0, y0, x1, y1 in around(rect, hole))
                cut += 1
                continue
        output.append(line)
    if not cut:
        fail(f'no obstruction in {lef} holds the keep-out {hole}')
    with open(lef, 'w') as handle:
        handle.write('\n'.join(output))
    print(f'lef_keepout.py: keep-out {hole} cut out of {cut} obstructions of {lef}')


main()
