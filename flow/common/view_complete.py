#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_complete.py  Late and early macro views of a level
# ----------------------------------------------------------------------------

import argparse
import gzip
import math
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{$')
SUPPLY = re.compile(r'^\s*pin\("(VDD|VSS)"\) \{$')
DIRECTION = re.compile(r'^(\s*)direction : (input|output|inout);$')
LIBRARY = re.compile(r'^library \((\S+)\) \{$')
AREA = re.compile(r'^(\s*)area : [0-9.]+\s*;?\s*$')
TYPE = re.compile(r'^\s*timing_type : (\S+);$')
DELAY = re.compile(r'^\s*(cell_rise|cell_fall)\(template_\d+\) \{$')
NUMBERS = re.compile(r'[-+0-9.eE]+')
SIZE = re.compile(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;')
VOLTAGE = re.compile(r'^\s*voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)\s*;')
POWER_UNIT = re.compile(r'^\s*leakage_power_unit\s*:\s*"?1([munpf]?)W"?\s*;')
SCALE = {'': 1.0, 'm': 1e-3, 'u': 1e-6, 'n': 1e-9, 'p': 1e-12, 'f': 1e-15}


def fail(text):
    print(f'view_complete.py: {text}', file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            return handle.read().split('\n')
    except OSError as error:
        fail(f'cannot read {path}: {error}')


def floor(value):
    return math.floor(value * 1e5) / 1e5


def at(loads, values, load):
    for k in range(len(loads) - 1):
        if load <= loads[k + 1] or k == len(loads) - 2:
            return values[k] + (values[k + 1] - values[k]) * (load - loads[k]) / (loads[k + 1] - loads[k])
    return values[-1]


def early_table(loads, values, load, earliest):
    """Late table moved down to the earliest arrival at the fit load: the
    lesser of the table scaled by the ratio and shifted by the difference,
    and never above the late table."""
    late = at(loads, values, load)
    ratio = earliest / late
    difference = late - earliest
    return [floor(min(v * ratio, v - difference, v)) for v in values]


def late_table(loads, values, load, latest):
    """Table raised to the latest arrival at the fit load where the timer's
    value lies below it: the greater of the table scaled by the ratio and
    shifted by the difference, and never below the table."""
    late = at(loads, values, load)
    if latest <= late:
        return values
    ratio = latest / late
    difference = latest - late
    return [math.ceil(max(v * ratio, v + difference) * 1e5) / 1e5 for v in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--view', required=True)
    parser.add_argument('--arrivals', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--leakage', required=True)
    parser.add_argument('--kit', required=True)
    parser.add_argument('--load', required=True, type=float)
    parser.add_argument('--late', required=True)
    parser.add_argument('--early', required=True)
    args = parser.parse_args()

    # Footprint
    size = [SIZE.match(line) for line in read(args.lef)]
    size = [match for match in size if match]
    if len(size) != 1:
        fail(f'{args.lef}: expected one SIZE line, found {len(size)}')
    area = float(size[0].group(1)) * float(size[0].group(2))

    # Supply of the corner
    voltages = [VOLTAGE.match(line) for line in read(args.kit)[:200]]
    voltages = [match for match in voltages if match]
    if not voltages:
        fail(f'{args.kit}: no voltage_map of VDD in its header')
    vdd = voltages[0].group(1)

    # Leakage, W in the file
    try:
        leakage = float(open(args.leakage).read().strip())
    except (OSError, ValueError) as error:
        fail(f'cannot read the leakage in {args.leakage}: {error}')
    if leakage <= 0:
        fail(f'{args.leakage}: leakage {leakage} is not positive')

    # Earliest arrivals from view_arcs.tcl
    earliest = {}
    latest = {}
    for number, line in enumerate(read(args.arrivals), 1):
        if not line.strip():
            continue
        fields = line.split('\t')
        if len(fields) != 5:
            fail(f'{args.arrivals}:{number}: unparsed line: {line}')
        earliest[fields[0]] = {'cell_rise': fields[3], 'cell_fall': fields[4]}
        latest[fields[0]] = {'cell_rise': fields[1], 'cell_fall': fields[2]}

    lines = read(args.view)
    units = [POWER_UNIT.match(line) for line in lines[:40]]
    units = [match for match in units if match]
    if not units:
        fail(f'{args.view}: no leakage_power_unit in the header')
    unit = units[0].group(1)
    if not LIBRARY.match(lines[0]):
        fail(f'{args.view}: the first line is not a library group')
    name = LIBRARY.match(lines[0]).group(1)

    late = []
    early = []
    counts = {'area': 0, 'supply': 0, 'related': 0, 'arcs': 0, 'raised': 0}
    largest_raise = 0.0
    pin = timing = None
    index = 0
    while index < len(lines):
        line = lines[index]

        # Supply pins become pg_pin groups
        match = SUPPLY.match(line)
        if match:
            end = index
            while lines[end].strip() != '}':
                end += 1
            indent = line[:len(line) - len(line.lstrip())]
            kind = 'primary_power' if match.group(1) == 'VDD' else 'primary_ground'
            group = [f'{indent}pg_pin ({match.group(1)}) {{', f'{indent}  pg_type : {kind};',
                     f'{indent}  voltage_name : "{match.group(1)}";', f'{indent}}}']
            late.extend(group)
            early.extend(group)
            counts['supply'] += 1
            index = end + 1
            continue

        match = PIN.match(line)
        if match:
            pin = match.group(2)
            timing = None
        match = TYPE.match(line)
        if match:
            timing = match.group(1)

        if index == 0:
            late.append(line)
            early.append(f'library ({name}_early) {{')
            index += 1
            continue

        if line.strip().startswith('voltage_unit'):
            extra = [line, f'  voltage_map (VDD, {vdd});', '  voltage_map (VSS, 0);']
            late.extend(extra)
            early.extend(extra)
            index += 1
            continue

        # The timer writes the area of the cells without a semicolon.
        match = AREA.match(line)
        if match:
            indent = match.group(1)
            extra = [f'{indent}area : {area:.3f};',
                     f'{indent}/* Leakage estimate: the SRAM has only a typical model, used at every corner */',
                     f'{indent}cell_leakage_power : {leakage / SCALE[unit]:.1f};']
            late.extend(extra)
            early.extend(extra)
            counts['area'] += 1
            index += 1
            continue

        match = DIRECTION.match(line)
        if match and PIN.match(lines[index - 1]):
            indent = match.group(1)
            extra = [line, f'{indent}related_power_pin : VDD;', f'{indent}related_ground_pin : VSS;']
            late.extend(extra)
            early.extend(extra)
            counts['related'] += 1
            index += 1
            continue

        # Clock-to-output tables of the early view
        match = DELAY.match(line)
        if match and timing in ('rising_edge', 'falling_edge'):
            index_line, values_line, close = lines[index + 1], lines[index + 2], lines[index + 3]
            if 'index_1' not in index_line or 'values' not in values_line or close.strip() != '}':
                fail(f'{args.view}:{index + 1}: table of {pin} without index_1 and values')
            loads = [float(x) for x in NUMBERS.findall(index_line.split('(', 1)[1])]
            values = [float(x) for x in NUMBERS.findall(values_line.split('(', 1)[1])]
            if len(loads) != len(values) or len(loads) < 2:
                fail(f'{args.view}:{index + 1}: table of {pin} is not one-dimensional')
            arrival = earliest.get(pin, {}).get(match.group(1), '-')
            if arrival == '-':
                fail(f'{pin} has a {match.group(1)} table but no earliest arrival in {args.arrivals}')
            fitted = early_table(loads, values, args.load, float(arrival))
            indent = values_line[:len(values_line) - len(values_line.lstrip())]

            # write_timing_model leaves the port net's parasitics out of the
            # arc, so a long net to an output pin is read too early. Such a
            # table is raised to the latest arrival.
            arrival = latest.get(pin, {}).get(match.group(1), '-')
            if arrival == '-':
                fail(f'{pin} has a {match.group(1)} table but no latest arrival in {args.arrivals}')
            raised = late_table(loads, values, args.load, float(arrival))
            if raised is values:
                late.extend(lines[index:index + 4])
            else:
                counts['raised'] += 1
                largest_raise = max(largest_raise, float(arrival) - at(loads, values, args.load))
                late.extend([line, index_line, f'{indent}values("' + ','.join(f'{v:.5f}' for v in raised) + '");',
                             close])
            early.extend([line, index_line, f'{indent}values("' + ','.join(f'{v:.5f}' for v in fitted) + '");',
                          close])
            counts['arcs'] += 1
            index += 4
            continue

        late.append(line)
        early.append(line)
        index += 1

    if counts['area'] != 1:
        fail(f'{args.view}: {counts["area"]} area lines, expected one')
    if counts['supply'] != 2:
        fail(f'{args.view}: {counts["supply"]} of the pins VDD and VSS found')
    if counts['arcs'] == 0:
        fail(f'{args.view}: no clock-to-output table')

    for path, text in ((args.late, late), (args.early, early)):
        with open(path, 'w') as handle:
            handle.write('\n'.join(text))
    print(f'view_complete.py: {args.late} and {args.early}: area {area:.3f} um2, VDD {vdd} V, '
          f'leakage {leakage * 1e3:.4f} mW, {counts["related"]} signal pins, '
          f'{counts["arcs"]} clock-to-output tables fitted at {args.load:g} fF, '
          f'{counts["raised"]} late tables raised by up to {largest_raise:.2f}')


if __name__ == '__main__':
    main()
