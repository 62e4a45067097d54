#!/usr/bin/env python3
"""Write a chip top that holds the block as one cell, every block pin on a top port of the same name."""

import argparse
import re
import sys


def block_ports(netlist, module):
    text = open(netlist).read()
    match = re.search(r'\bmodule\s+%s\s*\((.*?)\);' % re.escape(module), text, re.S)
    if not match:
        raise ValueError('%s has no module %s' % (netlist, module))
    body = text[match.end():]
    ports = []
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);',
                                              body.split('endmodule')[0], re.M):
        for name in names.split(','):
            ports.append((direction, width.replace(' ', ''), name.strip()))
    header = [name.strip().lstrip('\\').strip() for name in match.group(1).split(',')]
    if sorted(name for _, _, name in ports) != sorted(header):
        raise ValueError('the port list and the declarations of %s differ' % module)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='the block\'s netlist, for its port list')
    parser.add_argument('--module', default='sennar_fhp')
    parser.add_argument('--top', default='sennar_fhp_chip')
    parser.add_argument('--instance', default='u_fhp')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    try:
        ports = block_ports(args.netlist, args.module)
    except (OSError, ValueError) as error:
        print('FAIL: %s' % error)
        return 1
    lines = ['module %s (%s);' % (args.top, ', '.join(name for _, _, name in ports))]
    lines += ['  %s %s%s;' % (direction, width + ' ' if width else '', name) for direction, width, name in ports]
    lines.append('')
    connections = ',\n    '.join('.%s(%s)' % (name, name) for _, _, name in ports)
    lines.append('  %s %s (\n    %s\n  );' % (args.module, args.instance, connections))
    lines.append('endmodule')
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('%s: %d ports of %s on %s' % (args.output, len(ports), args.module, args.top))
    return 0


if __name__ == '__main__':
    sys.exit(main())
