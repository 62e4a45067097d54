#!/usr/bin/env python3
"""Hold the chip's timing of a block's Liberty view to the block's own timing, pin by pin and arc by arc."""

import argparse
import re
import sys

from liberty import Table, cell_pins, parse_liberty

KEY = ('port', 'clock', 'kind', 'edge', 'pin_edge')
GROUPS = [('clock trees', r'(core_clk|tx_clk|rx_fclk\d)$'), ('MAC', r'(dl|ul)_axis_'), ('receive lanes', r'rx_(d\d|frm)'), ('transmit lanes', r'tx_(d\d|frm|fclk)'),
          ('symbol time', r'sym_'), ('scan', r'scan_'), ('register', r'reg_'), ('reset', r'_rst_n')]


def read_arcs(path):
    header = ''
    columns = None
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#'):
                header = line[1:].strip()
                continue
            fields = line.rstrip('\n').split('\t')
            if columns is None:
                columns = fields
                continue
            if len(fields) != len(columns):
                raise ValueError('%s: unparsed line %r' % (path, line))
            row = dict(zip(columns, fields))
            row['value'] = float(row['value'])
            key = tuple(row[name] for name in KEY)
            if key in rows:
                raise ValueError('%s: two rows for %s' % (path, ' '.join(key)))
            rows[key] = row
    if not rows:
        raise ValueError('%s holds no arcs' % path)
    return header, rows


def clock_trees(path, cell_name):
    """The view's clock tree path of each clock pin at a clock slew of zero, as rows of the block's kinds."""
    with open(path) as handle:
        library = parse_liberty(handle.read()).groups[0]
    templates = {group.args[0]: group for group in library.find('lu_table_template')}
    cells = [group for group in library.find('cell') if group.args and group.args[0] == cell_name]
    if not cells:
        raise ValueError('%s has no cell %s' % (path, cell_name))
    rows = {}
    for name, pin in cell_pins(cells[0]).items():
        for timing in pin.find('timing'):
            kind = {'min_clock_tree_path': 'tree_min', 'max_clock_tree_path': 'tree_max'}.get(
                timing.attributes.get('timing_type'))
            if kind is None:
                continue
            for edge in ('rise', 'fall'):
                tables = timing.find('cell_%s' % edge)
                if tables:
                    value = Table(tables[0], templates).value({'input_net_transition': 0.0})
                    rows[(name, name, kind, edge, edge)] = {'value': value}
    return rows


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return 'other'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('chip', help='arcs of the chip session, which reads the view')
    parser.add_argument('block', help='arcs of the block session, which reads the layout')
    parser.add_argument('--tolerance', type=float, default=1.0, help='ps')
    parser.add_argument('--table', help='write every arc as an RST table to this file')
    parser.add_argument('--view', help='the view, whose clock tree paths are compared with the block\'s')
    parser.add_argument('--cell', default='sennar_fhp')
    args = parser.parse_args()

    try:
        chip_header, chip = read_arcs(args.chip)
        block_header, block = read_arcs(args.block)
        if args.view:
            chip.update(clock_trees(args.view, args.cell))
    except (OSError, ValueError, KeyError) as error:
        print('FAIL: %s' % error)
        return 1

    missing = sorted(set(block) - set(chip))
    extra = sorted(set(chip) - set(block))
    compared = sorted(set(block) & set(chip))
    differences = {key: chip[key]['value'] - block[key]['value'] for key in compared}

    title = ['Pin', 'Clock', 'Arc', 'Edge', 'Pin edge', 'Chip (ps)', 'Block (ps)', 'Difference (ps)']
    lines = []
    for key in sorted(set(block) | set(chip)):
        chip_value = '%.2f' % chip[key]['value'] if key in chip else 'missing'
        block_value = '%.2f' % block[key]['value'] if key in block else 'missing'
        difference = '%.2f' % differences[key] if key in differences else ''
        lines.append(list(key) + [chip_value, block_value, difference])
    widths = [max(len(title[column]), *(len(line[column]) for line in lines)) for column in range(len(title))]
    rule = '  '.join('=' * width for width in widths)
    table = [rule, '  '.join(text.ljust(width) for text, width in zip(title, widths)).rstrip(), rule]
    table += ['  '.join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    table.append(rule)
    if args.table:
        with open(args.table, 'w') as handle:
            handle.write('\n'.join(table) + '\n')

    print('chip:  %s' % chip_header)
    print('block: %s' % block_header)
    print('%-15s %6s %6s %12s' % ('Pins', 'count', 'arcs', 'worst (ps)'))
    for name in [group for group, _ in GROUPS] + ['other']:
        keys = [key for key in compared if group_of(key[0]) == name]
        if keys:
            print('%-15s %6d %6d %12.2f' % (name, len({key[0] for key in keys}), len(keys),
                                              max(abs(differences[key]) for key in keys)))
    off = [key for key in compared if abs(differences[key]) > args.tolerance]
    for key in sorted(off, key=lambda key: -abs(differences[key]))[:40]:
        print('over  %s  chip %.2f  block %.2f  difference %.2f' % (' '.join(key), chip[key]['value'],
                                                                   block[key]['value'], differences[key]))
    for key in missing[:20]:
        print('missing from the view  %s' % ' '.join(key))
    for key in extra[:20]:
        print('not in the block  %s' % ' '.join(key))

    worst = max((abs(value) for value in differences.values()), default=0.0)
    if missing or extra or off:
        print('FAIL: %d arcs of %d pins, %d missing from the view, %d not in the block, %d differ by more than '
              '%.1f ps (worst %.2f ps)' % (len(compared), len({key[0] for key in compared}), len(missing), len(extra),
                                          len(off), args.tolerance, worst))
        return 1
    print('PASS: %d arcs of %d pins within %.1f ps of the block\'s timing (worst %.2f ps)' %
          (len(compared), len({key[0] for key in compared}), args.tolerance, worst))
    return 0


if __name__ == '__main__':
    sys.exit(main())
