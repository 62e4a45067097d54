#!/usr/bin/env python3
"""Compare the port slacks of two timing sessions, port by port, against a bound."""

import argparse
import os
import re
import sys
from collections import defaultdict

CHECK_SIDE = {'setup': 'max', 'hold': 'min'}
TOLERANCE = 0.002  # ps, the rounding of the two tables


class SlackError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


def read_slacks(path):
    if not os.path.isfile(path):
        raise SlackError('%s: no such file' % path)
    rows, references = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('# reference '):
                clock, pin = line.split(' ', 3)[2:]
                references[clock] = pin
                continue
            if line.startswith('#') or not line:
                continue
            words = line.split('\t')
            if len(words) != 5 or words[2] not in CHECK_SIDE:
                raise SlackError('%s:%d: unparsed row: %s' % (path, number, line))
            port, direction, check, value, far = words
            if value == 'constant':
                value = 'constant=%s' % far
            elif value != 'none':
                try:
                    value = float(value)
                except ValueError:
                    raise SlackError('%s:%d: no slack: %s' % (path, number, line))
            rows[port, check] = (direction, value, far)
    if not rows:
        raise SlackError('%s: no port rows' % path)
    return rows, references


def read_run_slacks(path):
    """The run's own worst path of each endpoint: {side: {endpoint: (slack ps, startpoint)}}."""
    if not os.path.isfile(path):
        raise SlackError('%s: no such file' % path)
    ends = defaultdict(dict)
    starts = defaultdict(lambda: defaultdict(list))
    with open(path) as handle:
        for line in handle:
            if not line.startswith('slack\t'):
                continue
            words = line.rstrip('\n').split('\t')
            if len(words) != 7:
                raise SlackError('%s: unparsed slack row: %s' % (path, line.strip()))
            side, slack, endpoint, startpoint = words[1], float(words[4]) * 1000.0, words[5], words[6]
            ends[side][endpoint] = (slack, startpoint)
            starts[side][startpoint].append((slack, endpoint))
    if not ends:
        raise SlackError('%s: no slack rows' % path)
    return ends, starts


def confirm(rows, run_table):
    """Hold a session that repeats the run to the run's own slack table. Returns (confirmed, bounded, problems)."""
    ends, starts = run_table
    confirmed, bounded, problems = 0, 0, []
    for (port, check), (direction, value, far) in rows.items():
        if not isinstance(value, float):
            continue
        side = CHECK_SIDE[check]
        if direction == 'output':
            if port not in ends[side]:
                problems.append('%s %s: not in the run\'s table' % (port, check))
            elif abs(ends[side][port][0] - value) > TOLERANCE:
                problems.append('%s %s: %.3f ps here, %.3f ps in the run' % (port, check, value, ends[side][port][0]))
            else:
                confirmed += 1
            continue
        better = [(slack, end) for slack, end in starts[side].get(port, []) if slack < value - TOLERANCE]
        if better:
            problems.append('%s %s: %.3f ps here, the run has %.3f ps to %s' % (port, check, value, *better[0]))
        elif far in ends[side] and ends[side][far][0] > value + TOLERANCE:
            problems.append('%s %s: %.3f ps to %s here, the run has %.3f ps there' %
                            (port, check, value, far, ends[side][far][0]))
        elif far in ends[side] and ends[side][far][1] == port:
            confirmed += 1
        else:
            bounded += 1
    return confirmed, bounded, problems


def read_registers(path):
    table = defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            words = line.rstrip('\n').split('\t')
            if line.startswith('#') or words[0] == 'mode':
                continue
            if len(words) != 4:
                raise SlackError('%s: unparsed row: %s' % (path, line.strip()))
            table[words[0], words[1]][words[2]] = words[3]
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference_dir', help='port_slacks_MODE_CORNER.tsv of the reference session')
    parser.add_argument('candidate_dir', help='the same of the session under test')
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--corners', nargs='+', default=['SS', 'FF'])
    parser.add_argument('--bound', type=float, default=1.0, help='ps')
    parser.add_argument('--names', nargs=2, default=['sign-off', 'copy'])
    parser.add_argument('--signoff', help='the sign-off run folder that the reference session repeats')
    parser.add_argument('--registers', help='the reference registers that the reference session must choose')
    args = parser.parse_args()

    table, faults, confirmations = [], [], []
    try:
        registers = read_registers(args.registers) if args.registers else None
        for mode in args.modes:
            for corner in args.corners:
                name = 'port_slacks_%s_%s.tsv' % (mode, corner)
                reference, chosen = read_slacks(os.path.join(args.reference_dir, name))
                candidate, _ = read_slacks(os.path.join(args.candidate_dir, name))
                if registers is not None and chosen != registers[mode, corner]:
                    faults.append('%s %s: the session chose %s, the table holds %s' % (
                        mode, corner, ' '.join('%s=%s' % item for item in sorted(chosen.items())),
                        ' '.join('%s=%s' % item for item in sorted(registers[mode, corner].items()))))
                if args.signoff:
                    sta = os.path.join(args.signoff, 'timing', mode, corner, 'sta.tsv')
                    confirmed, bounded, problems = confirm(reference, read_run_slacks(sta))
                    confirmations.append((mode, corner, confirmed, bounded))
                    faults += ['%s %s: %s' % (mode, corner, problem) for problem in problems]
                for port, check in sorted(set(reference) | set(candidate), key=lambda key: (natural(key[0]), key[1])):
                    left = reference.get((port, check), (None, 'missing', None))[1]
                    right = candidate.get((port, check), (None, 'missing', None))[1]
                    table.append((port, mode, corner, check, left, right))
    except (OSError, ValueError, SlackError) as error:
        print('ERROR: %s' % error)
        return 2

    def shown(value):
        return '%.3f' % value if isinstance(value, float) else value

    width = max(len(row[0]) for row in table)
    print('%-*s  %-5s  %-6s  %-5s  %12s  %12s  %10s' % (width, 'port', 'mode', 'corner', 'check',
                                                       args.names[0] + ' (ps)', args.names[1] + ' (ps)', 'diff (ps)'))
    worst, groups = {}, {}
    over = missing = compared = 0
    for port, mode, corner, check, left, right in table:
        if isinstance(left, float) and isinstance(right, float):
            difference = right - left
            compared += 1
            over += abs(difference) > args.bound
            key = (mode, corner, check)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, port)
            group = groups.setdefault((re.sub(r'\[\d+\]$', '', port), check), [0, 0, None])
            group[0] += 1
            group[1] += abs(difference) > args.bound
            if group[2] is None or abs(difference) > abs(group[2][0]):
                group[2] = (difference, port, mode, corner)
            text = '%+.3f' % difference
        elif left == right and left.startswith('constant'):
            text = '-'
        else:
            missing += 1
            text = 'missing'
        print('%-*s  %-5s  %-6s  %-5s  %12s  %12s  %10s' % (width, port, mode, corner, check, shown(left),
                                                           shown(right), text))

    print()
    print('Worst difference by mode, corner and check (%s less %s):' % tuple(reversed(args.names)))
    for (mode, corner, check), (difference, port) in sorted(worst.items(), key=lambda item: (
            args.modes.index(item[0][0]), args.corners.index(item[0][1]), item[0][2])):
        print('  %-5s  %-2s  %-5s  %+8.3f ps  %s' % (mode, corner, check, difference, port))
    print('Worst difference by port group and check, and slacks over %g ps:' % args.bound)
    for (group, check), (count, beyond, (difference, port, mode, corner)) in sorted(
            groups.items(), key=lambda item: (natural(item[0][0]), item[0][1])):
        print('  %-16s  %-5s  %+8.3f ps  %-18s %-5s %-2s  %4d of %d' %
              (group, check, difference, port, mode, corner, beyond, count))
    for mode, corner, confirmed, bounded in confirmations:
        print('  %s %s: %d %s slacks equal to the run\'s own table, %d more no better than any of its paths' %
              (mode, corner, confirmed, args.names[0], bounded))
    for fault in faults:
        print('FAULT %s' % fault)
    verdict = 'PASS' if not (over or missing or faults) else 'FAIL'
    print('%s: %d slacks compared, %d differ by more than %g ps, %d missing, %d faults in the %s session' %
          (verdict, compared, over, args.bound, missing, len(faults), args.names[0]))
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
