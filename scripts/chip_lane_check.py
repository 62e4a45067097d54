#!/usr/bin/env python3
"""Compare the lane figures of a chip session on the block's Liberty views with the block's lane hand-off table."""

import argparse
import re
import sys

COLUMNS = ['Rx setup rise', 'Rx hold rise', 'Rx setup fall', 'Rx hold fall', 'Rx window', 'Rx margin',
           'Tx skew rise', 'Tx skew fall', 'Tx budget', 'Tx margin']
HEADER = ['Lane', 'Corner'] + COLUMNS


class Failure(Exception):
    pass


def figures(path, fields, where):
    row = dict(zip(HEADER, fields))
    try:
        values = {column: float(row[column]) for column in COLUMNS}
    except ValueError:
        raise Failure('%s: a figure that is not a number in %s' % (path, where))
    return (row['Lane'], row['Corner']), values


def add_row(rows, path, key, values):
    if key in rows:
        raise Failure('%s: two rows for lane %s at %s' % (path, key[0], key[1]))
    rows[key] = values


# INPUTS

def read_table(path):
    """The first RST table of a file whose header is that of the lane hand-off table."""
    lines = open(path).read().split('\n')
    rule = re.compile(r'^\s*=+(\s+=+)*\s*$')
    for number, line in enumerate(lines):
        if re.split(r'\s{2,}', line.strip()) != HEADER:
            continue
        if number == 0 or not rule.match(lines[number - 1]) or not rule.match(lines[number + 1]):
            raise Failure('%s, line %d: the lane table header has no rule above and below' % (path, number + 1))
        rows = {}
        for offset, text in enumerate(lines[number + 2:]):
            if rule.match(text):
                if not rows:
                    raise Failure('%s: the lane table has no rows' % path)
                return rows
            fields = text.split()
            where = 'line %d' % (number + offset + 3)
            if len(fields) != len(HEADER):
                raise Failure('%s, %s: %d fields, expected %d' % (path, where, len(fields), len(HEADER)))
            add_row(rows, path, *figures(path, fields, where))
        raise Failure('%s: the lane table does not end' % path)
    raise Failure('%s holds no table with the columns %s' % (path, ', '.join(HEADER)))


def read_session(path):
    """Rows of one corner, as the chip session writes them: a comment, the header and a row a lane, tab-separated."""
    lines = [line for line in open(path).read().split('\n') if line.strip()]
    if len(lines) < 3 or not lines[0].startswith('# corner '):
        raise Failure('%s is not the output of a chip session' % path)
    if lines[1].split('\t') != HEADER:
        raise Failure('%s: the header is not that of the lane table' % path)
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split('\t')
        if len(fields) != len(HEADER):
            raise Failure('%s, row %d: %d fields, expected %d' % (path, number, len(fields), len(HEADER)))
        add_row(rows, path, *figures(path, fields, 'row %d' % number))
    return lines[0][2:], rows


# TABLES

def rst_table(title, lines):
    widths = [max(len(title[column]), *(len(line[column]) for line in lines)) for column in range(len(title))]
    rule = '  '.join('=' * width for width in widths)
    table = [rule, '  '.join(text.ljust(width) for text, width in zip(title, widths)).rstrip(), rule]
    table += ['  '.join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    table.append(rule)
    return table


def lane_table(rows):
    lines = [[lane, corner] + ['%.1f' % values[column] for column in COLUMNS]
             for (lane, corner), values in sorted(rows.items(), key=lambda item: (int(item[0][0]), item[0][1] != 'SS'))]
    return rst_table(HEADER, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sessions', nargs='+', help='rows of the chip sessions, one file a corner')
    parser.add_argument('--reference', help='the block\'s lane hand-off table (RST)')
    parser.add_argument('--lanes', nargs='+', default=['0', '1', '2', '3'])
    parser.add_argument('--corners', nargs='+', default=['SS', 'FF'])
    parser.add_argument('--bound', type=float, default=2.0, help='ps')
    parser.add_argument('--own-table', help='write the chip\'s figures to this file as a lane table')
    args = parser.parse_args()

    try:
        chip = {}
        sources = []
        for path in args.sessions:
            source, rows = read_session(path)
            sources.append(source)
            for key, values in rows.items():
                add_row(chip, 'the chip sessions', key, values)
        reference = read_table(args.reference) if args.reference else None
    except (OSError, UnicodeDecodeError, Failure) as error:
        print('FAIL: %s' % error)
        return 1

    if args.own_table:
        with open(args.own_table, 'w') as handle:
            handle.write('Lane hand-off at the chip, slack and pin skew in ps (%s)\n\n' % '; '.join(sources))
            handle.write('\n'.join(lane_table(chip)) + '\n')
    if reference is None:
        print('\n'.join(lane_table(chip)))
        return 0

    lines = []
    missing = []
    failed = []
    worst = None
    for corner in args.corners:
        for lane in args.lanes:
            key = (lane, corner)
            for name, rows in (('chip', chip), ('block', reference)):
                if key not in rows:
                    missing.append('lane %s at %s from the %s' % (lane, corner, name))
            if key not in chip or key not in reference:
                continue
            for column in COLUMNS:
                # Adding 0.0 prints a rounded -0.0 as +0.0.
                difference = round(chip[key][column] - reference[key][column], 1) + 0.0
                verdict = 'pass'
                if abs(difference) > args.bound:
                    verdict = 'fail'
                    failed.append(key)
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, lane, corner, column)
                lines.append([lane, corner, column, '%.1f' % chip[key][column], '%.1f' % reference[key][column],
                              '%+.1f' % difference, verdict])

    print('Chip lane check against %s, in ps (%s)' % (args.reference, '; '.join(sources)))
    print('')
    if lines:
        print('\n'.join(rst_table(['Lane', 'Corner', 'Column', 'Chip', 'Reference', 'Difference', 'Result'], lines)))
    compared = len(lines)
    if missing:
        print('FAIL: %d %s missing (%s), %d of %d figures differ by more than %.1f ps'
              % (len(missing), 'row' if len(missing) == 1 else 'rows', ', '.join(missing), len(failed), compared,
                 args.bound))
        return 1
    difference, lane, corner, column = worst
    where = '%+.1f ps, lane %s at %s, %s' % (difference, lane, corner, column)
    if failed:
        print('FAIL: %d of %d figures differ by more than %.1f ps (worst %s)' % (len(failed), compared, args.bound, where))
        return 1
    print('PASS: %d figures of %d lanes at %s within %.1f ps of %s (largest difference %s)'
          % (compared, len(args.lanes), ' and '.join(args.corners), args.bound, args.reference, where))
    return 0


if __name__ == '__main__':
    sys.exit(main())
