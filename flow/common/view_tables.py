#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_tables.py  Join a block's one-transition Liberty views into tables
# ----------------------------------------------------------------------------
#
# view_tables.py --slews 'S1 S2 ...' --max-transition T [--sdc SDC] --out OUT LIB1 LIB2 ...
#
# OpenSTA's write_timing_model gives each input a single setup and hold value,
# taken at the input transition that the session's SDC sets. LIBi is the
# model of one corner written at input transition Si (ps, rising order).
# OUT is LIB1 with each setup and hold value replaced by a table indexed by
# the constrained pin's transition, and with a max_transition of T (ps) on
# every input that is not a clock, so that the top repairs the nets into the
# block to the range that the tables cover.
#
# write_timing_model leaves out the SDC's set_timing_derate (a session with
# and without the derates wrote the same values). The top derates the
# block's output arcs as cells of its own, but not its setup and hold
# values, so these get the derates of the block's SDC (--sdc, the lines
# 'set_timing_derate -early E' and '-late L' without objects, for cells and
# nets alike) here. With a constraint C at the clock pin's latest tree path T
# (max_clock_tree_path, rise), the data path is about C + T for setup and
# T - C for hold, so
#   setup  C + (L - 1)(C + T) + (1 - E) T
#   hold   C + (L - 1) T + (1 - E)(T - C)
# T is the latest register's latency, so a register with less is corrected
# by up to 0.1 of the tree's spread too much, on the safe side.
#
# The models must agree in everything but the constraint values, and the
# values must change with the transition; otherwise the script stops.

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TYPE = re.compile(r'^\s*timing_type : (\S+);$')
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
DERATE = re.compile(r'^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)((?:\s+-(?:cell_delay|net_delay))*)\s*$')
CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{$')
VALUES = re.compile(r'^\s*values\("([-0-9.eE+]+)"\);$')
TEMPLATE = 'constraint_by_slew'


def fail(text):
    print(f'view_tables.py: {text}', file=sys.stderr)
    sys.exit(1)


def parse(path):
    """Lines of a model, with the constraint value lines masked, and the
    constraints as (pin, timing type, edge) -> value, in order."""
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    masked = []
    values = []
    trees = {}
    pin = timing = related = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        match = RELATED.match(line)
        if match:
            related = match.group(1)
        match = TYPE.match(line)
        if match:
            timing = match.group(1)
        if timing == 'max_clock_tree_path' and line.strip() == 'cell_rise(scalar) {':
            value = VALUES.match(lines[index + 1])
            if not value:
                fail(f'{path}:{index + 1}: clock tree path without one scalar value')
            trees[pin] = float(value.group(1))
        match = CONSTRAINT.match(line)
        if match:
            value = VALUES.match(lines[index + 1]) if index + 1 < len(lines) else None
            if not value or lines[index + 2].strip() != '}':
                fail(f'{path}:{index + 1}: constraint without one scalar value')
            if pin is None or timing is None:
                fail(f'{path}:{index + 1}: constraint outside a pin or timing group')
            values.append(((pin, timing, match.group(2), related), float(value.group(1))))
            masked.extend([line, '<value>', lines[index + 2]])
            index += 3
            continue
        if line.lstrip().startswith('library ('):
            line = 'library (<name>) {'
        masked.append(line)
        index += 1
    return lines, masked, values, trees


def derates(path):
    """Global early and late derates of an SDC, 1.0 where it sets none."""
    found = {(side, kind): 1.0 for side in ('early', 'late') for kind in ('cell_delay', 'net_delay')}
    if path:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f'cannot read {path}: {error}')
        for line in text.split('\n'):
            match = DERATE.match(line)
            if match:
                kinds = re.findall(r'-(cell_delay|net_delay)', match.group(3)) or ['cell_delay', 'net_delay']
                for kind in kinds:
                    found[(match.group(1), kind)] = float(match.group(2))
    for side in ('early', 'late'):
        if found[(side, 'cell_delay')] != found[(side, 'net_delay')]:
            fail(f'{path}: {side} derates of cells and nets differ, and a view takes one factor')
    return found[('early', 'cell_delay')], found[('late', 'cell_delay')]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slews', required=True)
    parser.add_argument('--max-transition', required=True, type=float)
    parser.add_argument('--sdc', default='')
    parser.add_argument('--out', required=True)
    parser.add_argument('libs', nargs='+')
    args = parser.parse_args()

    slews = [float(s) for s in args.slews.split()]
    if len(slews) != len(args.libs):
        fail(f'{len(slews)} transitions for {len(args.libs)} models')
    if len(slews) < 2 or any(b <= a for a, b in zip(slews, slews[1:])):
        fail('the transitions must be two or more, in rising order')
    if args.max_transition > slews[-1]:
        fail(f'max transition {args.max_transition:g} ps lies beyond the last table point {slews[-1]:g} ps')

    models = [parse(path) for path in args.libs]
    base_lines, base_masked, base_values, trees = models[0]
    if not base_values:
        fail(f'{args.libs[0]}: no setup or hold constraint')
    for path, (_, masked, values, _) in zip(args.libs[1:], models[1:]):
        if masked != base_masked:
            diff = next(i for i, (a, b) in enumerate(zip(masked + [''], base_masked + [''])) if a != b)
            fail(f'{path} differs from {args.libs[0]} outside the constraint values (line {diff + 1})')
        if [key for key, _ in values] != [key for key, _ in base_values]:
            fail(f'{path} has other constraints than {args.libs[0]}')

    # Each constraint's values by transition; a model whose values never
    # change with the transition was not written at the transition it names.
    columns = [[value for _, value in values] for _, _, values, _ in models]
    rows = list(zip(*columns))
    changed = sum(1 for row in rows if max(row) - min(row) > 0.01)
    if changed == 0:
        fail('no constraint changes with the input transition: the sessions did not apply it')

    # Derates of the block's SDC
    early, late = derates(args.sdc)
    corrected = []
    shifts = []
    for (key, _), row in zip(base_values, rows):
        _, timing, _, related = key
        tree = trees.get(related, 0.0)
        if timing.startswith('setup'):
            new = [c + (late - 1) * (c + tree) + (1 - early) * tree for c in row]
        elif timing.startswith('hold'):
            new = [c + (late - 1) * tree + (1 - early) * (tree - c) for c in row]
        else:
            new = list(row)
        shifts.extend(n - c for n, c in zip(new, row))
        corrected.append(new)
    rows = corrected

    index = ', '.join(f'{s:g}' for s in slews)
    out = []
    constraint = 0
    line_no = 0
    template_done = False
    while line_no < len(base_lines):
        line = base_lines[line_no]
        match = CONSTRAINT.match(line)
        if match:
            indent = match.group(1)
            row = rows[constraint]
            constraint += 1
            out.append(f'{indent}{match.group(2)}_constraint({TEMPLATE}) {{')
            out.append(f'{indent}  index_1("{index}");')
            out.append(f'{indent}  values("' + ', '.join(f'{v:.5f}' for v in row) + '");')
            out.append(f'{indent}}}')
            line_no += 3
            continue
        out.append(line)
        # The template goes ahead of the first table template.
        if not template_done and line.strip().startswith('lu_table_template('):
            out.pop()
            out.extend([
                f'  lu_table_template({TEMPLATE}) {{',
                '    variable_1 : constrained_pin_transition;',
                f'    index_1("{index}");',
                '  }',
                line,
            ])
            template_done = True
        # A pin's direction follows its name; clocks are left without a limit.
        if (line.strip() == 'direction : input;' and PIN.match(base_lines[line_no - 1])
                and base_lines[line_no + 1].strip() != 'clock : true;'):
            out.append(line[:len(line) - len(line.lstrip())] + f'max_transition : {args.max_transition:g};')
        line_no += 1
    if not template_done:
        fail(f'{args.libs[0]}: no lu_table_template to place the new template beside')

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'view_tables.py: {args.out}: {len(rows)} constraints in tables of {len(slews)} transitions '
          f'({changed} change with it), max_transition {args.max_transition:g} ps on inputs, '
          f'derates {early:g}/{late:g} added {min(shifts):.1f} to {max(shifts):.1f} ps '
          f'(clock tree paths: {", ".join(f"{k} {v:.1f}" for k, v in sorted(trees.items())) or "none"})')


if __name__ == '__main__':
    main()
