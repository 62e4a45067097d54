#!/usr/bin/env python3
"""Hold the arcs of a block's Liberty view to the block's own timing of the same corner."""

import argparse
import bisect
import re
import sys

EDGE_WORDS = {'rise': 'rising', 'fall': 'falling'}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ')':
            if tokens[position] != ',':
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != '}':
            name = tokens[position]
            position += 1
            if tokens[position] == ':':
                position += 1
                value = []
                while tokens[position] != ';':
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                group.attributes[name] = ' '.join(value)
            elif tokens[position] == '(':
                values = arguments()
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    child = Group(name, values)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ';':
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise ValueError('unexpected token %r after %s' % (tokens[position], name))

    top = Group('file', [])
    body(top)
    return top


def numbers(values):
    return [float(value) for value in ','.join(values).split(',') if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indexes = []
        for axis in (1, 2):
            variable = template.attributes.get('variable_%d' % axis) if template else None
            if variable is None:
                continue
            index = group.attributes.get('index_%d' % axis) or template.attributes.get('index_%d' % axis)
            self.variables.append(variable)
            self.indexes.append(numbers(index))
        self.rows = [numbers([row]) for row in group.attributes['values']]
        if not self.variables:
            self.rows = [[self.rows[0][0]]]

    def value(self, point):
        """Linear interpolation, and extrapolation past the ends, at the values of the table's variables."""
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.rows[0], point[self.variables[0]])
        column_values = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indexes[0], column_values, point[self.variables[0]])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, at), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


def cell_pins(cell):
    pins = {}
    stack = [cell]
    while stack:
        group = stack.pop()
        for child in group.groups:
            if child.kind == 'pin':
                pins[child.args[0]] = child
            elif child.kind == 'bus':
                stack.append(child)
    return pins


# ARCS

def view_value(pin, row, templates):
    """The view's figure for one row of the block's timing, or None if the view has no such arc."""
    kind, edge, transition = row['kind'], row['edge'], row['transition']
    if kind in ('setup', 'hold'):
        timing_type = '%s_%s' % (kind, EDGE_WORDS[edge])
        table_name = '%s_constraint' % transition
        point = {'related_pin_transition': row['clock_slew'], 'constrained_pin_transition': row['slew']}
    else:
        timing_type = '%s_edge' % EDGE_WORDS[edge]
        table_name = 'cell_%s' % transition
        point = {'input_net_transition': row['clock_slew'], 'total_output_net_capacitance': row['load']}
    for timing in pin.find('timing'):
        if timing.attributes.get('related_pin') != row['clock'] or timing.attributes.get('timing_type') != timing_type:
            continue
        if kind in ('late', 'early') and ('sdf_cond' in timing.attributes) != (kind == 'early'):
            continue
        tables = timing.find(table_name)
        if tables:
            return Table(tables[0], templates).value(point)
    return None


def read_arcs(path):
    header = ''
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('#'):
                header = line[1:].strip()
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 9:
                continue
            port, clock, kind, edge, transition, value, slew, clock_slew, load = fields
            rows.append({'port': port, 'clock': clock, 'kind': kind, 'edge': edge, 'transition': transition,
                         'value': float(value), 'slew': float(slew), 'clock_slew': float(clock_slew),
                         'load': float(load)})
    return header, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty')
    parser.add_argument('arcs', help='table of the block\'s own timing from scripts/view_arcs.tcl')
    parser.add_argument('--cell', default='sennar_fhp')
    parser.add_argument('--tolerance', type=float, default=1.0, help='ps')
    parser.add_argument('--table', help='write the comparison as an RST table to this file')
    args = parser.parse_args()

    with open(args.liberty) as handle:
        library = parse_liberty(handle.read()).groups[0]
    templates = {group.args[0]: group for group in library.find('lu_table_template')}
    cells = [group for group in library.find('cell') if group.args and group.args[0] == args.cell]
    if not cells:
        print('FAIL: %s has no cell %s' % (args.liberty, args.cell))
        return 1
    pins = cell_pins(cells[0])
    header, rows = read_arcs(args.arcs)
    if not rows:
        print('FAIL: %s holds no arcs' % args.arcs)
        return 1

    results = []
    for row in rows:
        pin = pins.get(row['port'])
        view = view_value(pin, row, templates) if pin is not None else None
        results.append((row, view))

    title = ['Pin', 'Clock', 'Arc', 'Edge', 'Pin edge', 'View (ps)', 'Block (ps)', 'Difference (ps)']
    lines = []
    for row, view in results:
        difference = '' if view is None else '%.2f' % (view - row['value'])
        lines.append([row['port'], row['clock'], row['kind'], row['edge'], row['transition'],
                      'missing' if view is None else '%.2f' % view, '%.2f' % row['value'], difference])
    widths = [max(len(title[column]), *(len(line[column]) for line in lines)) for column in range(len(title))]
    rule = '  '.join('=' * width for width in widths)
    table = [rule, '  '.join(text.ljust(width) for text, width in zip(title, widths)).rstrip(), rule]
    table += ['  '.join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    table.append(rule)
    print('%s against %s (%s)' % (args.liberty, args.arcs, header))
    print('\n'.join(table))
    if args.table:
        with open(args.table, 'w') as handle:
            handle.write('\n'.join(table) + '\n')

    missing = [row for row, view in results if view is None]
    off = [(row, view) for row, view in results if view is not None and abs(view - row['value']) > args.tolerance]
    worst = max((abs(view - row['value']) for row, view in results if view is not None), default=0.0)
    if missing or off:
        print('FAIL: %d arcs, %d missing from the view, %d differ by more than %.1f ps (worst %.2f ps)' %
              (len(results), len(missing), len(off), args.tolerance, worst))
        return 1
    print('PASS: %d arcs within %.1f ps of the block\'s timing (worst %.2f ps)' % (len(results), args.tolerance, worst))
    return 0


if __name__ == '__main__':
    sys.exit(main())
