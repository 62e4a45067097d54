#!/usr/bin/env python3
"""List the timed pins of a block's Liberty view, and rewrite their tables from the block's own timing."""

import argparse
import collections
import re
import sys

from liberty import cell_pins, parse_liberty

CHECK_TYPES = {'setup_rising': ('setup', 'rise'), 'setup_falling': ('setup', 'fall'),
               'hold_rising': ('hold', 'rise'), 'hold_falling': ('hold', 'fall')}
DELAY_TYPES = {'rising_edge': 'rise', 'falling_edge': 'fall'}
THROUGH_TYPE = 'combinational'
CHECK_TEMPLATE = 'port_check'
DELAY_TEMPLATE = 'port_delay'


class Failure(Exception):
    pass


# VIEW

def read_cell(path, cell_name):
    with open(path) as handle:
        text = handle.read()
    library = parse_liberty(text).groups[0]
    cells = [group for group in library.find('cell') if group.args and group.args[0] == cell_name]
    if not cells:
        raise Failure('%s has no cell %s' % (path, cell_name))
    return text, cell_pins(cells[0])


def through_input_edge(timing, output_edge):
    """The input edge of a combinational arc that gives this output edge."""
    sense = timing.attributes.get('timing_sense')
    if sense == 'positive_unate':
        return output_edge
    if sense == 'negative_unate':
        return 'fall' if output_edge == 'rise' else 'rise'
    raise Failure('a combinational arc from %s has timing sense %s' % (timing.attributes.get('related_pin'), sense))


def timed_pins(pins):
    """Each data pin with a setup, hold, clock-to-output or combinational arc, and the clocks of those arcs."""
    timed = {}
    for name, pin in sorted(pins.items()):
        if pin.attributes.get('clock') == 'true' and pin.attributes.get('direction') == 'input':
            continue
        clocks = []
        arcs = []
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type')
            if kind == THROUGH_TYPE:
                through = 'through_early' if 'sdf_cond' in timing.attributes else 'through_late'
                for output_edge in ('rise', 'fall'):
                    arc = '%s/%s/%s' % (timing.attributes.get('related_pin'), through,
                                        through_input_edge(timing, output_edge))
                    if arc not in arcs:
                        arcs.append(arc)
                continue
            if kind in CHECK_TYPES or kind in DELAY_TYPES:
                clock = timing.attributes.get('related_pin')
                if clock not in clocks:
                    clocks.append(clock)
                if kind in CHECK_TYPES:
                    arc = '%s/%s/%s' % ((clock,) + CHECK_TYPES[kind])
                else:
                    arc = '%s/%s/%s' % (clock, 'early' if 'sdf_cond' in timing.attributes else 'late', DELAY_TYPES[kind])
                if arc not in arcs:
                    arcs.append(arc)
        if arcs:
            if not clocks:
                raise Failure('%s has combinational arcs and no clock' % name)
            timed[name] = (pin.attributes.get('direction'), clocks, arcs)
    return timed


def write_ports(args):
    _, pins = read_cell(args.view, args.cell)
    timed = timed_pins(pins)
    with open(args.output, 'w') as handle:
        handle.write('# timed pins of %s, written by scripts/liberty_tables.py\n' % args.view)
        for name, (direction, clocks, arcs) in timed.items():
            handle.write('%s\t%s\t%s\t%s\n' % (name, direction, ','.join(clocks), ','.join(arcs)))
        for name in sorted(set(pins) - set(timed)):
            kinds = sorted({timing.attributes.get('timing_type', '') for timing in pins[name].find('timing')})
            handle.write('# untimed %s %s %s\n' % (name, pins[name].attributes.get('direction'), ' '.join(kinds)))
    print('%s: %d timed pins of %d' % (args.output, len(timed), len(pins)))


# SWEEPS

def read_sweep(path):
    rows = []
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise Failure('%s: unparsed line %r' % (path, line))
            row = dict(zip(header, fields))
            for key in ('clock_slew', 'load', 'value', 'pin_arrival', 'pin_slew', 'input_load'):
                row[key] = float(row[key])
            rows.append(row)
    if not rows:
        raise Failure('%s holds no rows' % path)
    return rows


def grid(rows, name):
    return sorted({row[name] for row in rows})


def number_list(values):
    return '"%s"' % ','.join('%.4g' % value for value in values)


def table_text(indent, kind, template, index_1, index_2, values):
    rows = (', \\\n%s    ' % indent).join('"%s"' % ','.join('%.3f' % value for value in row) for row in values)
    lines = ['%s%s(%s) {' % (indent, kind, template),
             '%s  index_1(%s);' % (indent, number_list(index_1)),
             '%s  index_2(%s);' % (indent, number_list(index_2)),
             '%s  values(%s);' % (indent, rows),
             '%s}' % indent]
    return '\n'.join(lines)


class Tables:
    """The block's sweep and the chip's driver sweep, indexed for the rewrite."""

    def __init__(self, block_rows, chip_rows):
        self.clock_slews = grid(block_rows, 'clock_slew')
        self.block = {}
        for row in block_rows:
            key = (row['port'], row['clock'], row['kind'], row['edge'], row['pin_edge'], row['clock_slew'], row['load'])
            if row['kind'].startswith('through_'):
                key += (row['input_load'],)
            self.block[key] = row
        self.driver = {}
        self.through_driver = {}
        for row in chip_rows:
            if row['kind'] in ('setup', 'hold'):
                self.driver[(row['port'], row['kind'], row['pin_edge'], row['load'])] = row
            elif row['kind'] == 'driver':
                self.through_driver[(row['port'], row['edge'], row['pin_edge'], row['load'])] = row
        self.input_loads = sorted({row['load'] for row in block_rows if row['kind'] in ('setup', 'hold')})
        self.output_loads = sorted({row['load'] for row in block_rows if row['kind'] in ('late', 'early')})
        self.through_loads = sorted({row['input_load'] for row in block_rows if row['kind'].startswith('through_')})

    def block_value(self, *key):
        if key not in self.block:
            raise Failure('the block sweep has no row for %s' % ' '.join(str(part) for part in key))
        return self.block[key]

    def check_tables(self, port, clock, kind, edge):
        """Setup or hold against the slew that the chip's driver gives at the pin, for both pin edges."""
        tables = {}
        for transition in ('rise', 'fall'):
            index_2 = []
            columns = []
            for load in self.input_loads:
                driver = self.driver.get((port, kind, transition, load))
                if driver is None:
                    raise Failure('the chip sweep has no %s driver row for %s %s at %g fF' % (kind, port, transition, load))
                index_2.append(driver['pin_slew'])
                sign = -1.0 if kind == 'setup' else 1.0
                columns.append([self.block_value(port, clock, kind, edge, transition, slew, load)['value']
                                + sign * driver['pin_arrival'] for slew in self.clock_slews])
            if any(later <= earlier for earlier, later in zip(index_2, index_2[1:])):
                raise Failure('%s %s: the driver slews do not rise with the load: %s' % (port, transition, index_2))
            values = [[column[row] for column in columns] for row in range(len(self.clock_slews))]
            tables[transition] = (self.clock_slews, index_2, values)
        return tables

    def delay_tables(self, port, clock, kind, edge, pin_capacitance):
        """Clock-to-output delay and output slew against the clock's slew and the chip's load."""
        tables = {}
        for transition in ('rise', 'fall'):
            delays, slews = [], []
            for slew in self.clock_slews:
                rows = [self.block_value(port, clock, kind, edge, transition, slew, load) for load in self.output_loads]
                delays.append([row['value'] for row in rows])
                slews.append([row['pin_slew'] for row in rows])
            index_2 = [load + pin_capacitance for load in self.output_loads]
            tables[transition] = (self.clock_slews, index_2, delays, slews)
        return tables

    def through_tables(self, port, input_pin, kind, timing, pin_capacitance):
        """Input-to-output delay and output slew against the slew that the chip's driver gives at the input
        pin and the chip's load, for each output edge. The block's delay counts from the driver's input, so
        the chip's driver delay to the pin is taken off."""
        min_max = 'min' if kind == 'through_early' else 'max'
        tables = {}
        for transition in ('rise', 'fall'):
            input_edge = through_input_edge(timing, transition)
            index_1 = []
            delays, slews = [], []
            for input_load in self.through_loads:
                driver = self.through_driver.get((input_pin, min_max, input_edge, input_load))
                if driver is None:
                    raise Failure('the chip sweep has no driver row for %s %s %s at %g fF'
                                  % (input_pin, min_max, input_edge, input_load))
                index_1.append(driver['pin_slew'])
                rows = [self.block_value(port, input_pin, kind, input_edge, transition, 0.0, load, input_load)
                        for load in self.output_loads]
                delays.append([row['value'] - driver['pin_arrival'] for row in rows])
                slews.append([row['pin_slew'] for row in rows])
            if any(later <= earlier for earlier, later in zip(index_1, index_1[1:])):
                raise Failure('%s %s: the driver slews do not rise with the load: %s' % (input_pin, input_edge, index_1))
            index_2 = [load + pin_capacitance for load in self.output_loads]
            tables[transition] = (index_1, index_2, delays, slews)
        return tables


# REWRITE

def blocks(text, opener, start=0, end=None):
    """Start and end of each brace group that begins with the opener's pattern."""
    end = len(text) if end is None else end
    found = []
    for match in re.finditer(opener, text[start:end]):
        begin = start + match.start()
        depth = 0
        position = start + match.end() - 1
        while True:
            character = text[position]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
                if depth == 0:
                    break
            position += 1
        found.append((begin, position + 1))
    return found


def rewrite_timing(group_text, indent, tables, pin_capacitance):
    timing = parse_liberty(group_text).groups[0]
    kind_name = timing.attributes.get('timing_type')
    clock = timing.attributes.get('related_pin')
    port = tables.port
    inner = indent + '  '
    head = ['%stiming() {' % indent, '%srelated_pin : "%s";' % (inner, clock), '%stiming_type : %s;' % (inner, kind_name)]
    if kind_name == THROUGH_TYPE:
        head.insert(2, '%stiming_sense : %s;' % (inner, timing.attributes['timing_sense']))
    if 'sdf_cond' in timing.attributes:
        head.append('%ssdf_cond : "%s";' % (inner, timing.attributes['sdf_cond']))
    if kind_name == THROUGH_TYPE:
        kind = 'through_early' if 'sdf_cond' in timing.attributes else 'through_late'
        body = []
        for transition, (index_1, index_2, delays, slews) in tables.data.through_tables(
                port, clock, kind, timing, pin_capacitance).items():
            body.append(table_text(inner, 'cell_%s' % transition, DELAY_TEMPLATE, index_1, index_2, delays))
            body.append(table_text(inner, '%s_transition' % transition, DELAY_TEMPLATE, index_1, index_2, slews))
    elif kind_name in CHECK_TYPES:
        kind, edge = CHECK_TYPES[kind_name]
        body = []
        for transition, (index_1, index_2, values) in tables.data.check_tables(port, clock, kind, edge).items():
            body.append(table_text(inner, '%s_constraint' % transition, CHECK_TEMPLATE, index_1, index_2, values))
    elif kind_name in DELAY_TYPES:
        kind = 'early' if 'sdf_cond' in timing.attributes else 'late'
        edge = DELAY_TYPES[kind_name]
        body = []
        for transition, (index_1, index_2, delays, slews) in tables.data.delay_tables(
                port, clock, kind, edge, pin_capacitance).items():
            body.append(table_text(inner, 'cell_%s' % transition, DELAY_TEMPLATE, index_1, index_2, delays))
            body.append(table_text(inner, '%s_transition' % transition, DELAY_TEMPLATE, index_1, index_2, slews))
    else:
        return None
    return '\n'.join(head + body + ['%s}' % indent])


class PinTables:
    def __init__(self, data):
        self.data = data
        self.port = None


def merge(args):
    text, pins = read_cell(args.view, args.cell)
    timed = timed_pins(pins)
    data = Tables(read_sweep(args.block), read_sweep(args.chip))
    holder = PinTables(data)
    pieces = []
    cursor = 0
    rewritten = collections.Counter()
    for name in timed:
        match = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(name), text)
        if match is None or text.count('pin("%s")' % name) != 1:
            raise Failure('%s: pin %s is not found exactly once' % (args.view, name))
        (pin_start, pin_end), = blocks(text, r'\bpin\("%s"\)\s*\{' % re.escape(name))
        holder.port = name
        capacitance = float(pins[name].attributes.get('capacitance', '0'))
        # An output's load index counts the pin's capacitance once, so the rise and fall figures and their
        # ranges are written as that same value. With the writer's range, a chip's early timing took the
        # range's low end and read the early clock-to-output up to 1.1 ps short of the block's.
        if re.search(r'\bdirection\s*:\s*output\s*;', text[pin_start:pin_end]):
            for found in re.finditer(r'\b(rise|fall)_capacitance(_range)?\s*(:\s*[^;]+|\([^)]*\))\s*;',
                                     text[pin_start:pin_end]):
                value = '%.6f' % capacitance
                line = ('%s_capacitance_range (%s, %s);' % (found.group(1), value, value) if found.group(2)
                        else '%s_capacitance : %s;' % (found.group(1), value))
                pieces.append((pin_start + found.start(), pin_start + found.end(), line))
        for start, end in blocks(text, r'\btiming\(\)\s*\{', pin_start, pin_end):
            line_start = text.rfind('\n', 0, start) + 1
            indent = text[line_start:start]
            replacement = rewrite_timing(text[start:end], indent, holder, capacitance)
            if replacement is None:
                continue
            pieces.append((start - len(indent), end, replacement))
            rewritten[name] += 1
    pieces.sort()
    output = []
    for start, end, replacement in pieces:
        if start < cursor:
            raise Failure('overlapping groups at %d' % start)
        output.append(text[cursor:start])
        output.append(replacement)
        cursor = end
    output.append(text[cursor:])
    result = ''.join(output)

    templates = ('  lu_table_template(%s) {\n    variable_1 : related_pin_transition;\n'
                 '    variable_2 : constrained_pin_transition;\n    index_1("1,2");\n    index_2("1,2");\n  }\n'
                 '  lu_table_template(%s) {\n    variable_1 : input_net_transition;\n'
                 '    variable_2 : total_output_net_capacitance;\n    index_1("1,2");\n    index_2("1,2");\n  }\n'
                 % (CHECK_TEMPLATE, DELAY_TEMPLATE))
    first_template = result.index('  lu_table_template(')
    result = result[:first_template] + templates + result[first_template:]
    result = result.replace('/* Early times stand in the groups with an sdf_cond. */',
                            '/* Early times stand in the groups with an sdf_cond. The data pins\' tables and the '
                            'combinational arcs are the block\'s own timing, written by scripts/liberty_tables.py. */', 1)
    if result.startswith('/*'):
        result = result[result.index('*/') + 2:].lstrip('\n')
    if args.mark:
        result = '/* %s */\n' % args.mark + result
    with open(args.output, 'w') as handle:
        handle.write(result)
    print('%s: %d timing groups of %d pins rewritten' % (args.output, sum(rewritten.values()), len(rewritten)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cell', default='sennar_fhp')
    commands = parser.add_subparsers(dest='command', required=True)
    ports = commands.add_parser('ports', help='list the timed pins of a view')
    ports.add_argument('view')
    ports.add_argument('-o', '--output', required=True)
    rewrite = commands.add_parser('merge', help='rewrite the timed pins\' tables')
    rewrite.add_argument('view')
    rewrite.add_argument('--block', required=True, help='sweep of the block session')
    rewrite.add_argument('--chip', required=True, help='driver sweep of the chip session')
    rewrite.add_argument('--mark', help='comment that opens the written file, in place of the writer\'s own')
    rewrite.add_argument('-o', '--output', required=True)
    args = parser.parse_args()
    try:
        write_ports(args) if args.command == 'ports' else merge(args)
    except (Failure, OSError, KeyError, ValueError) as error:
        print('FAIL: %s' % error)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
