#!/usr/bin/env python3
"""Copy the mode constraints for the chip, with the clock arrival of the routed layout in place of the helper."""

import argparse
import os
import re
import sys

MODE_FILES = ['sennar_fhp_func.sdc', 'sennar_fhp_shift.sdc', 'sennar_fhp_clocks.sdc', 'sennar_fhp_ports.sdc']
HELPER = re.compile(r'^\s*source\s+/opt/signoff/sdc\.tcl\s*$', re.M)


def read_arrivals(path):
    arrivals = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3:
                arrivals.append((words[0], words[1], float(words[2])))
    return arrivals


def arrival_block(arrivals, corner):
    lines = [
        '# CLOCK ARRIVAL',
        '# Port budgets count from the mean arrival of each clock at the block\'s registers. Here each clock is',
        '# referred to the register nearest that mean on the routed layout at %s. When the block is timed' % corner,
        '# flat in the chip, the pins take the block\'s instance path in front. Mean arrivals at %s:' % corner,
    ]
    lines += ['#   %-10s %6.1f ps' % (clock, mean) for clock, pin, mean in arrivals]
    lines += [
        'proc at_mean_arrival {clock} {',
        '    set registers [dict create \\',
    ]
    lines += ['        %s {%s} \\' % (clock, pin) for clock, pin, mean in arrivals]
    lines += [
        '    ]',
        '    return [list -clock $clock -reference_pin [get_pins [dict get $registers $clock]]]',
        '}',
        '',
    ]
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--constraints', default='constraints')
    parser.add_argument('--arrivals', required=True, help='clock, register pin and mean arrival, one clock a line')
    parser.add_argument('--corner', default='SS')
    parser.add_argument('output_dir')
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    if not arrivals:
        print('FAIL: %s names no clock arrival' % args.arrivals)
        return 1
    os.makedirs(args.output_dir, exist_ok=True)
    replaced = 0
    for name in MODE_FILES:
        with open(os.path.join(args.constraints, name)) as handle:
            text = handle.read()
        text, count = HELPER.subn(arrival_block(arrivals, args.corner), text)
        replaced += count
        if '/opt/signoff' in text:
            print('FAIL: %s still reads a file of the sign-off tool' % name)
            return 1
        with open(os.path.join(args.output_dir, name), 'w') as handle:
            handle.write(text)
    if replaced != 1:
        print('FAIL: expected one source line of the clock arrival helper, found %d' % replaced)
        return 1
    print('%s: %d mode files, clock arrival of %d clocks at %s' %
          (args.output_dir, len(MODE_FILES), len(arrivals), args.corner))
    return 0


if __name__ == '__main__':
    sys.exit(main())
