#!/usr/bin/env python3
"""Write a copy of a Liberty view with the tables of chosen arcs shifted by a fixed time, for damaged-view cases."""

import argparse
import re
import sys

NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def closing_brace(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return position
    raise ValueError('unbalanced braces after offset %d' % opening)


def groups(text, start, end, kind):
    """(name, body start, body end) of every group of a kind between two offsets, nested ones included."""
    found = []
    for match in re.compile(r'\b%s\s*\(([^)]*)\)\s*\{' % kind).finditer(text, start, end):
        close = closing_brace(text, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), match.end(), close))
    return found


def shifted_values(text, shift):
    def values(match):
        return NUMBER.sub(lambda number: '%g' % round(float(number.group()) + shift, 4), match.group())
    return re.sub(r'values\s*\((.*?)\)\s*;', values, text, flags=re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('view')
    parser.add_argument('output')
    parser.add_argument('--pins', nargs='+', required=True, help='pin names, where * stands for any text and brackets are bus bits')
    parser.add_argument('--timing-type', required=True, help='for example setup_rising or rising_edge')
    parser.add_argument('--tables', nargs='+', required=True, help='for example rise_constraint or cell_rise')
    parser.add_argument('--ps', type=float, required=True, help='shift of every value, in the view\'s time unit')
    args = parser.parse_args()

    text = open(args.view).read()
    edits = []
    pins = set()
    for name, start, end in groups(text, 0, len(text), 'pin'):
        if not any(re.fullmatch(re.escape(pattern).replace(r'\*', '.*'), name) for pattern in args.pins):
            continue
        for _, timing_start, timing_end in groups(text, start, end, 'timing'):
            kind = re.search(r'\btiming_type\s*:\s*"?(\w+)', text[timing_start:timing_end])
            if not kind or kind.group(1) != args.timing_type:
                continue
            for table in args.tables:
                for _, table_start, table_end in groups(text, timing_start, timing_end, table):
                    edits.append((table_start, table_end, shifted_values(text[table_start:table_end], args.ps)))
                    pins.add(name)
    if not edits:
        print('FAIL: no %s table of %s in %s' % ('/'.join(args.tables), args.timing_type, args.view))
        return 1
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, 'w') as handle:
        handle.write(text)
    print('%s: %d tables of %s on %s shifted by %+g' % (args.output, len(edits), args.timing_type,
                                                       ' '.join(sorted(pins)), args.ps))
    return 0


if __name__ == '__main__':
    sys.exit(main())
