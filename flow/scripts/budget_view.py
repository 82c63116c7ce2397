#!/usr/bin/env python3
"""Write a budget view of a hardened block for the top's hold repair.

The top's repairs read the slice through its timing view, whose arcs are the slice's own: its
verdict outputs hold far longer than their budget promises, and its inputs need less hold than
their budget allows. Repaired against those arcs, the top meets hold with the slice it has but not
with the slice that its budget describes, and flat timing, which holds each level to its share,
finds the top's share missed (the verdict registers needed up to 38.4 ps of hold after the slice's
mean clock at SS against the 20 ps of the budget on the sixth top).

This view keeps every arc of the timing view but two kinds:
- the earliest arc of each clocked output named by --output becomes no later than the budget: the
  slice's mean clock arrival plus the output's hold budget, divided by the top's early cell derate
  so that the derated arc lands on the budget;
- the hold check of each input named by --input becomes no smaller than the budget: the mean clock
  arrival plus the input's earliest arrival (negative) less the top's hold uncertainty, which the
  top adds to the check.
Setup arcs and checks stay as they are, since min analysis alone reads the changed ones. The mean
clock arrival comes from the view session's clock file, taken at the smaller of two clock-pin slews
for outputs and at the larger for inputs, which is the pessimistic side of each.
"""

import argparse
import fnmatch
import re
import sys

NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def insertion_table(path):
    points = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and not line.lstrip().startswith('#'):
                points.append((float(fields[0]), float(fields[1])))
    if len(points) < 2:
        sys.exit(f'budget_view: no insertion delays in {path}')
    return points


def insertion_at(points, slew):
    for (slew0, mean0), (slew1, mean1) in zip(points, points[1:]):
        if slew <= slew1:
            return mean0 + (mean1 - mean0) * (slew - slew0) / (slew1 - slew0)
    sys.exit(f'budget_view: slew {slew} ps lies beyond the insertion table')


def budgets(items, option):
    result = []
    for item in items:
        pattern, _, value = item.partition('=')
        try:
            result.append((pattern, float(value)))
        except ValueError:
            sys.exit(f'budget_view: {option} {item!r} is not PATTERN=PS')
    return result


def budget_of(name, table):
    for pattern, value in table:
        if fnmatch.fnmatchcase(name, pattern):
            return value
    return None


def rewrite_tables(lines, tables, change):
    """Apply change to every value of the named tables in one timing group's lines."""
    result = []
    table = None
    in_values = False
    count = 0
    for line in lines:
        start = re.match(r'\s*(\w+)\s*\(', line)
        if start and start.group(1) not in ('index_1', 'index_2', 'values'):
            table = start.group(1) if start.group(1) in tables else None
        if table and re.match(r'\s*values\s*\(', line):
            in_values = True
        if in_values:
            line = re.sub(r'"[^"]*"', lambda m: NUMBER.sub(
                lambda n: f'{change(float(n.group(0))):.5f}', m.group(0)), line)
            count += 1
            if ');' in line:
                in_values = False
        result.append(line)
    return result, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--view', required=True, help='timing view of the block (Liberty)')
    parser.add_argument('--clock', required=True, help="view session's clock file of that corner")
    parser.add_argument('--output', action='append', default=[],
                        help='PATTERN=PS: hold budget of outputs, ps after the mean clock')
    parser.add_argument('--input', action='append', default=[],
                        help='PATTERN=PS: earliest input arrival, ps after the mean clock')
    parser.add_argument('--early-derate', type=float, required=True)
    parser.add_argument('--hold-uncertainty', type=float, required=True, help='ps')
    parser.add_argument('--slews', type=float, nargs=2, required=True,
                        help='clock-pin slews (ps) for outputs and for inputs')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    points = insertion_table(args.clock)
    outputs = budgets(args.output, '--output')
    inputs = budgets(args.input, '--input')

    with open(args.view) as stream:
        text = stream.read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        sys.exit(f'budget_view: no time_unit in {args.view}')
    scale = 1.0 if unit.group(1) == 'ps' else 1e-3
    output_insertion = insertion_at(points, args.slews[0])
    input_insertion = insertion_at(points, args.slews[1])

    lines = text.split('\n')
    result = [f'/* Budget view for the top\'s hold repair, written by flow/scripts/budget_view.py '
              f'from {args.view}; not a sign-off view. */']
    pin = None
    direction = {}
    changed = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(2) if match.group(1) == 'pin' else None
        match = re.match(r'\s*direction\s*:\s*(\w+)', line)
        if match and pin:
            direction[pin] = match.group(1)
        if not re.match(r'\s*timing\s*\(\s*\)\s*\{', line):
            result.append(line)
            index += 1
            continue
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count('{') - lines[index].count('}')
            index += 1
            if depth <= 0:
                break
        joined = '\n'.join(group)
        kind = re.search(r'timing_type\s*:\s*(\w+)', joined)
        kind = kind.group(1) if kind else ''
        output_budget = budget_of(pin, outputs)
        input_budget = budget_of(pin, inputs)
        if output_budget is not None and kind == 'rising_edge' and 'sdf_cond : "earliest"' in joined:
            bound = (output_insertion + output_budget) / args.early_derate * scale
            group, count = rewrite_tables(group, ('cell_rise', 'cell_fall'),
                                          lambda value: min(value, bound))
            changed[pin] = changed.get(pin, 0) + count
        elif input_budget is not None and kind == 'hold_rising':
            bound = (input_insertion + input_budget - args.hold_uncertainty) * scale
            group, count = rewrite_tables(group, ('rise_constraint', 'fall_constraint'),
                                          lambda value: max(value, bound))
            changed[pin] = changed.get(pin, 0) + count
        result.extend(group)

    # Every port that a budget names must have had its arc changed.
    missing = [name for name, way in sorted(direction.items())
               if (way == 'output' and budget_of(name, outputs) is not None
                   or way == 'input' and budget_of(name, inputs) is not None)
               and not changed.get(name)]
    if missing:
        sys.exit(f'budget_view: no arc to change on {len(missing)} ports, first {missing[:5]}')
    if not changed:
        sys.exit('budget_view: no port matched a budget')
    with open(args.out, 'w') as stream:
        stream.write('\n'.join(result))
    print(f'budget_view: {args.out}: {len(changed)} ports, outputs bounded at '
          f'{output_insertion:.1f} ps mean arrival, inputs at {input_insertion:.1f} ps')


if __name__ == '__main__':
    main()
