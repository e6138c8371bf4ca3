#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_arcs.py  Clock-to-output tables of a level's views against its arrivals
# ----------------------------------------------------------------------------
#
# view_arcs.py --level NAME --load FF --views DIR --arrivals DIR
#              [--sdc SDC] CORNER...
#
# For each corner, DIR/NAME_CORNER.lib is the level's view and
# ARRIVALS/NAME_CORNER.tsv the arrivals that view_arcs.tcl wrote. For every
# output whose view has a clock-to-output table, the earliest arrival of each
# edge is divided by the table's value at the output load (--load, fF, the
# SDC's set_load), and the smallest ratio of the corner is reported.
#
# A top that times the view derates its arcs early by E, where the level
# itself would take its own early derate D (0.95) on the earliest arrival.
# The view is then not optimistic when E <= D x ratio. With --sdc (the
# constraints of the level that instantiates the view), E is read from the
# line 'set_timing_derate -early E -cell_delay $bank_views' and D from
# 'set_timing_derate -early D -cell_delay' without objects, and the check
# fails at any corner where E > D x ratio. Without --sdc the script reports
# the largest E that each corner allows.
#
# The check fails on a missing or unreadable file, an output with a table
# but no arrival, or a corner without any output to compare.

import argparse
import re
import statistics
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall)\(template_\d+\) \{$')
NUMBERS = re.compile(r'[-+0-9.eE]+')
GLOBAL_EARLY = re.compile(r'^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s*$')
VIEW_EARLY = re.compile(r'^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s+\$bank_views\s*$')


def fail(text):
    print(f'VIEW ARCS FAIL: {text}')
    sys.exit(1)


def read(path):
    try:
        return open(path).read().split('\n')
    except OSError as error:
        fail(f'cannot read {path}: {error}')


def tables(path):
    """Clock-to-output tables of a view: (pin, edge) -> (loads, values)."""
    found = {}
    lines = read(path)
    pin = None
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        match = TABLE.match(line)
        if match and pin is not None:
            index_line, values_line = lines[index + 1], lines[index + 2]
            if 'index_1' not in index_line or 'values' not in values_line:
                fail(f'{path}:{index + 1}: table of {pin} without index_1 and values')
            loads = [float(x) for x in NUMBERS.findall(index_line.split('(', 1)[1])]
            values = [float(x) for x in NUMBERS.findall(values_line.split('(', 1)[1])]
            if len(loads) != len(values) or len(loads) < 2:
                fail(f'{path}:{index + 1}: table of {pin} is not one-dimensional')
            found[(pin, 'rise' if match.group(1) == 'cell_rise' else 'fall')] = (loads, values)
    return found


def at(table, load):
    loads, values = table
    for k in range(len(loads) - 1):
        if load <= loads[k + 1] or k == len(loads) - 2:
            return values[k] + (values[k + 1] - values[k]) * (load - loads[k]) / (loads[k + 1] - loads[k])
    return values[-1]


def arrivals(path):
    found = {}
    for number, line in enumerate(read(path), 1):
        if not line.strip():
            continue
        fields = line.split('\t')
        if len(fields) != 5:
            fail(f'{path}:{number}: unparsed line: {line}')
        found[fields[0]] = fields[1:]
    return found


def derates(path):
    own = view = None
    for line in read(path):
        match = GLOBAL_EARLY.match(line)
        if match:
            own = float(match.group(1))
        match = VIEW_EARLY.match(line)
        if match:
            view = float(match.group(1))
    if own is None:
        fail(f'{path}: no early cell derate without objects')
    if view is None:
        fail(f'{path}: no early cell derate on $bank_views')
    return own, view


def pair(args):
    """Early view against the earliest arrival, late view against the latest."""
    print(f'Early and late views of {args.level} against its arrivals, at {args.load:g} fF')
    print()
    print(f'{"Corner":<9}{"Tables":>8}{"Early ratio":>13}  {"Worst output":<22}{"Late excess":>13}  '
          f'{"Worst output":<22}Result')
    misses = []
    for corner in args.corners:
        late = tables(f'{args.views}/{args.level}_{corner}.lib')
        early = tables(f'{args.views}/{args.level}_{corner}{args.early}.lib')
        times = arrivals(f'{args.arrivals}/{args.level}_{corner}.tsv')
        if set(late) != set(early):
            fail(f'{corner}: the early and late views have other clock-to-output tables')
        ratios = []
        excess = []
        for (pin, edge), table in sorted(late.items()):
            if pin not in times:
                fail(f'{corner}: {pin} has a table in the view but no line of arrivals')
            latest, earliest = times[pin][1 if edge == 'fall' else 0], times[pin][3 if edge == 'fall' else 2]
            if '-' in (latest, earliest):
                fail(f'{corner}: {pin} has a {edge} table in the view but no arrival')
            ratios.append((float(earliest) / (args.early_derate * at(early[(pin, edge)], args.load)),
                           f'{pin} {edge}'))
            excess.append((float(latest) - at(table, args.load), f'{pin} {edge}'))
        if not ratios:
            fail(f'{corner}: no output to compare')
        low, high = min(ratios), max(excess)
        verdict = 'PASS' if low[0] >= 1.0 and high[0] <= args.tolerance else 'MISS'
        if verdict == 'MISS':
            misses.append(corner)
        print(f'{corner:<9}{len(ratios):>8}{low[0]:>13.3f}  {low[1]:<22}{high[0]:>13.2f}  {high[1]:<22}{verdict}')
        over = sum(1 for value, _ in excess if value > args.tolerance)
        if over:
            print(f'{"":<9}{over} late tables below the latest arrival by more than {args.tolerance:g} ps')
    print()
    print(f'Early ratio: earliest arrival over the early table x {args.early_derate:g}, at least 1. '
          f'Late excess: latest arrival less the late table, ps, at most {args.tolerance:g}.')
    if misses:
        print(f'VIEW ARCS FAIL: the views of {args.level} miss their arrivals at {", ".join(misses)}')
        sys.exit(1)
    print(f'VIEW ARCS PASS: the early and late views of {args.level} bound their arrivals at every corner')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--load', required=True, type=float)
    parser.add_argument('--views', required=True)
    parser.add_argument('--arrivals', required=True)
    parser.add_argument('--sdc', default='')
    parser.add_argument('--early', default='', help='suffix of the early views, e.g. _early')
    parser.add_argument('--early-derate', type=float, default=0.95)
    parser.add_argument('--tolerance', type=float, default=0.5)
    parser.add_argument('corners', nargs='+')
    args = parser.parse_args()
    if args.early:
        pair(args)
        return

    own, view = derates(args.sdc) if args.sdc else (0.95, None)
    print(f'Clock-to-output tables of {args.level} against its earliest arrivals, at {args.load:g} fF')
    print()
    print(f'{"Corner":<9}{"Tables":>8}{"Worst ratio":>13}{"Median":>9}  {"Worst output":<22}{"Allowed E":>10}'
          + (f'{"Set E":>8}  Result' if view is not None else ''))
    misses = []
    for corner in args.corners:
        views = tables(f'{args.views}/{args.level}_{corner}.lib')
        times = arrivals(f'{args.arrivals}/{args.level}_{corner}.tsv')
        ratios = []
        for (pin, edge), table in sorted(views.items()):
            if pin not in times:
                fail(f'{corner}: {pin} has a table in the view but no line of arrivals')
            value = times[pin][3 if edge == 'fall' else 2]
            if value == '-':
                fail(f'{corner}: {pin} has a {edge} table in the view but no earliest arrival')
            ratios.append((float(value) / at(table, args.load), f'{pin} {edge}'))
        if not ratios:
            fail(f'{corner}: no output to compare')
        worst = min(ratios)
        allowed = own * worst[0]
        line = (f'{corner:<9}{len(ratios):>8}{worst[0]:>13.3f}{statistics.median(r for r, _ in ratios):>9.3f}  '
                f'{worst[1]:<22}{allowed:>10.3f}')
        if view is not None:
            verdict = 'PASS' if view <= allowed else 'MISS'
            if verdict == 'MISS':
                misses.append(corner)
            line += f'{view:>8.3f}  {verdict}'
        print(line)
    print()
    print(f'Ratio: earliest arrival without derates over the table. Allowed E: {own:g} x ratio.')
    if view is None:
        print('VIEW ARCS REPORT: no SDC given, nothing judged')
        return
    if misses:
        print(f'VIEW ARCS FAIL: the early derate {view:g} on the views is optimistic at {", ".join(misses)}')
        sys.exit(1)
    print(f'VIEW ARCS PASS: the early derate {view:g} on the views is at most the allowed one at every corner')


if __name__ == '__main__':
    main()
