#!/usr/bin/env python3
"""Worst hold slack by path class, mode and corner, from the timing tables of sign-off runs."""

import argparse
import pathlib
import re
import sys

CLASSES = [
    ('SRAM inputs', lambda end, start: '.u_macro/' in end),
    ('scan input ports', lambda end, start: start.startswith('scan_in[')),
    ('scan shift', lambda end, start: end.endswith('/SI')),
    ('lane stages', lambda end, start: re.match(r'u_rx_lane\d\.capture_', end) is not None
        or re.match(r'(tx_d\d|tx_frm\d|tx_fclk\d)', end) is not None
        or re.match(r'(rx_d\d|rx_frm\d)', start) is not None),
    ('MAC and symbol-time ports', lambda end, start: '/' not in start or '/' not in end),
    ('register to register', lambda end, start: True),
]
MODES = ['func', 'shift']
CORNERS = ['SS', 'TT', 'FF']


def class_of(end, start):
    for name, test in CLASSES:
        if test(end, start):
            return name
    raise ValueError(end)


def worst_by_class(path):
    worst = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'min':
                continue
            if len(fields) != 7:
                raise ValueError('%s:%d: a slack row with %d fields' % (path, number, len(fields)))
            slack_ps = float(fields[4]) * 1000.0
            name = class_of(fields[5], fields[6])
            if name not in worst or slack_ps < worst[name][0]:
                worst[name] = (slack_ps, fields[6], fields[5])
    if not worst:
        raise ValueError('%s: no hold slack rows' % path)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('runs', nargs='+', help='LABEL=FOLDER of a sign-off run (its timing/ holds the tables)')
    parser.add_argument('--min-slack', type=float, default=5.0, help='ps that every class must keep')
    args = parser.parse_args()

    tables = {}
    for run in args.runs:
        label, _, folder = run.partition('=')
        for mode in MODES:
            for corner in CORNERS:
                path = pathlib.Path(folder) / 'timing' / mode / corner / 'sta.tsv'
                if not path.is_file():
                    print('FAIL %s: no timing table %s' % (label, path))
                    return 1
                tables[(label, mode, corner)] = worst_by_class(path)

    labels = [run.partition('=')[0] for run in args.runs]
    header = ['Class', 'Mode', 'Corner'] + ['%s (ps)' % label for label in labels]
    rows = []
    failed = []
    for name, _ in CLASSES:
        for mode in MODES:
            for corner in CORNERS:
                values = []
                for label in labels:
                    entry = tables[(label, mode, corner)].get(name)
                    values.append('%.1f' % entry[0] if entry else '-')
                    if label != labels[-1]:
                        continue
                    if entry is None:
                        failed.append('%s %s %s: no hold path in the table' % (name, mode, corner))
                    elif entry[0] < args.min_slack:
                        failed.append('hold under %.1f ps: %s %s %s %.1f ps (%s to %s)'
                                      % (args.min_slack, name, mode, corner, entry[0], entry[1], entry[2]))
                rows.append([name, mode, corner] + values)

    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(title.ljust(width) for title, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print('  '.join(value.ljust(width) for value, width in zip(row, widths)))
    print(rule)

    print()
    print('Worst path of each class in %s:' % labels[-1])
    for name, _ in CLASSES:
        entries = [(tables[(labels[-1], mode, corner)][name], mode, corner)
                   for mode in MODES for corner in CORNERS if name in tables[(labels[-1], mode, corner)]]
        if entries:
            (slack_ps, start, end), mode, corner = min(entries)
            print('  %s: %.1f ps, %s %s, %s to %s' % (name, slack_ps, mode, corner, start, end))
    if failed:
        for line in failed:
            print('FAIL %s' % line)
        return 1
    print('PASS every hold class keeps %.1f ps in %s' % (args.min_slack, labels[-1]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
