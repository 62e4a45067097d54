#!/usr/bin/env python3
"""The register that sign-off's clock arrival helper chose for each clock, read from the constraints as sign-off read them."""

import argparse
import json
import os
import re
import sys

MODES = ['func', 'shift']
CORNERS = ['SS', 'TT', 'FF']
COLUMNS = ['mode', 'corner', 'clock', 'reference_pin']

# Commands that write_sdc gives and that carry no reference pin.
PLAIN_COMMANDS = {
    'current_design', 'create_clock', 'create_generated_clock', 'set_clock_uncertainty', 'set_propagated_clock',
    'set_clock_latency', 'set_clock_transition', 'set_clock_groups', 'set_clock_sense', 'set_driving_cell',
    'set_input_transition', 'set_load', 'set_max_delay', 'set_min_delay', 'set_false_path', 'set_multicycle_path',
    'set_case_analysis', 'set_timing_derate', 'set_disable_timing', 'set_max_transition', 'set_max_capacitance',
    'set_max_fanout', 'set_operating_conditions', 'set_wire_load_model', 'set_wire_load_mode', 'group_path',
    'set_sense',
}
DELAY_FLAGS = r'(?:\s+-(?:clock_fall|min|max|rise|fall|add_delay|network_latency_included|source_latency_included))*'
PORT_DELAY = re.compile(
    r'set_(?:input|output)_delay\s+-?[\d.]+(?:e[-+]?\d+)?'
    r'(?:\s+-clock\s+\[get_clocks\s+\{(?P<clock>[^{}]+)\}\])?' + DELAY_FLAGS +
    r'(?:\s+-reference_pin\s+\[get_pins\s+\{(?P<pin>[^{}]+)\}\])?' + DELAY_FLAGS +
    r'\s+\[get_ports\s+\{[^{}]+\}\]', re.I)


class TableError(Exception):
    pass


def logical_lines(path):
    with open(path) as handle:
        text = handle.read()
    number = 0
    pending, first = '', None
    for line in text.split('\n'):
        number += 1
        if first is None:
            first = number
        if line.endswith('\\'):
            pending += line[:-1] + ' '
            continue
        yield first, (pending + line).strip()
        pending, first = '', None
    if pending:
        raise TableError('%s:%d: continued line at the end of the file' % (path, first))


def references_of(path):
    if not os.path.isfile(path):
        raise TableError('%s: no such file' % path)
    found = {}
    for number, line in logical_lines(path):
        if not line or line.startswith('#'):
            continue
        command = line.split()[0]
        if command in ('set_input_delay', 'set_output_delay'):
            match = PORT_DELAY.fullmatch(line)
            if not match:
                raise TableError('%s:%d: unparsed line: %s' % (path, number, line[:160]))
            clock, pin = match.group('clock'), match.group('pin')
            if pin is None:
                continue
            if clock is None:
                raise TableError('%s:%d: reference pin without a clock' % (path, number))
            if clock in found and found[clock][0] != pin:
                raise TableError('%s:%d: %s has two references, %s (line %d) and %s' %
                                 (path, number, clock, found[clock][0], found[clock][1], pin))
            found.setdefault(clock, (pin, number))
        elif command in PLAIN_COMMANDS and '-reference_pin' not in line:
            continue
        else:
            raise TableError('%s:%d: unparsed line: %s' % (path, number, line[:160]))
    if not found:
        raise TableError('%s: no port delay has a reference pin' % path)
    return {clock: pin for clock, (pin, _) in found.items()}


def layout_checksum(signoff_dir, layout=None):
    path = os.path.join(signoff_dir, 'report.json')
    try:
        with open(path) as handle:
            inputs = json.load(handle)['inputs']
    except (OSError, ValueError, KeyError) as error:
        raise TableError('%s: no list of inputs (%s)' % (path, error))
    # An ECO run also reads the layout it started from, so the caller may name the one that was timed.
    if layout:
        checksums = [value for name, value in inputs.items() if name == layout]
    else:
        checksums = [value for name, value in inputs.items() if name.endswith('final.def')]
    if len(checksums) != 1:
        raise TableError('%s: %d layouts among the inputs, expected one final.def' % (path, len(checksums)))
    return checksums[0]


def read_signoff(signoff_dir, layout=None):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(signoff_dir, 'timing', mode, corner, 'effective.sdc')
            for clock, pin in sorted(references_of(path).items()):
                rows.append((mode, corner, clock, pin))
    return rows, layout_checksum(signoff_dir, layout)


def read_table(path):
    if not os.path.isfile(path):
        raise TableError('%s: no such file' % path)
    rows, checksum, header = [], None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('#'):
                match = re.match(r'# Layout: final\.def sha256 ([0-9a-f]{64})$', line)
                if match:
                    checksum = match.group(1)
                continue
            words = line.split('\t')
            if header is None:
                if words != COLUMNS:
                    raise TableError('%s:%d: expected the columns %s' % (path, number, ' '.join(COLUMNS)))
                header = words
                continue
            if len(words) != 4 or words[0] not in MODES or words[1] not in CORNERS or not all(words):
                raise TableError('%s:%d: unparsed row: %s' % (path, number, line))
            rows.append(tuple(words))
    if checksum is None:
        raise TableError('%s: no layout checksum line' % path)
    keys = [row[:3] for row in rows]
    if len(set(keys)) != len(keys):
        raise TableError('%s: a mode, corner and clock appears twice' % path)
    return rows, checksum


def write_table(path, rows, checksum, run):
    lines = [
        '# Generated by scripts/reference_registers.py from sign-off run %s, timing/MODE/CORNER/effective.sdc.' % run,
        '# Layout: final.def sha256 %s' % checksum,
        '\t'.join(COLUMNS),
    ]
    lines += ['\t'.join(row) for row in rows]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def check(table_path, signoff_dir, layout=None):
    table, table_checksum = read_table(table_path)
    signoff, signoff_checksum = read_signoff(signoff_dir, layout)
    problems = []
    if table_checksum != signoff_checksum:
        problems.append('layout: the table is of final.def %s, the sign-off run of %s' %
                        (table_checksum[:12], signoff_checksum[:12]))
    committed = {row[:3]: row[3] for row in table}
    measured = {row[:3]: row[3] for row in signoff}
    for key in sorted(set(committed) | set(measured)):
        name = ' '.join(key)
        if key not in measured:
            problems.append('%s: %s in the table, no reference in the sign-off run' % (name, committed[key]))
        elif key not in committed:
            problems.append('%s: not in the table, %s in the sign-off run' % (name, measured[key]))
        elif committed[key] != measured[key]:
            problems.append('%s: %s in the table, %s in the sign-off run' % (name, committed[key], measured[key]))
    for problem in problems:
        print(problem)
    verdict = 'FAIL' if problems else 'PASS'
    print('%s: %d rows in %s, %d in %s, %d differ' %
          (verdict, len(table), table_path, len(signoff), signoff_dir, len(problems)))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('signoff_dir', help='the output folder of a whole sign-off run')
    parser.add_argument('table', help='the table to write, or with --check to compare')
    parser.add_argument('--run', help='the sign-off run name for the first line of the table')
    parser.add_argument('--check', action='store_true', help='compare the table with the sign-off run')
    parser.add_argument('--layout', help='the timed final.def as the run names it, where the run read another too')
    args = parser.parse_args()

    try:
        if args.check:
            return check(args.table, args.signoff_dir, args.layout)
        if not args.run:
            parser.error('--run names the sign-off run')
        rows, checksum = read_signoff(args.signoff_dir, args.layout)
        write_table(args.table, rows, checksum, args.run)
        print('%s: %d rows from %s' % (args.table, len(rows), args.signoff_dir))
        return 0
    except (OSError, TableError) as error:
        print('ERROR: %s' % error)
        return 2


if __name__ == '__main__':
    sys.exit(main())
