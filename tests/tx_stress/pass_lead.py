#!/usr/bin/env python3

import argparse
import re
import sys

PERIOD_LINE = re.compile(r'^STRESS core_clk period ([\d.]+) ns$')
MEASURED_LINE = re.compile(r'^STRESS measured over 1000 cycles: core_clk ([\d.]+) ns, tx_clk ([\d.]+) ns$')
PASS_LINE = re.compile(r'^PROBE pass (\d+) tag \w+ prbs (\d+) strobe [\d.]+ start [\d.]+ done ([\d.]+) cycles ')
LAST_LINE = re.compile(r'^PROBE last lane (\d) pass (\d+) tag \w+ done ([\d.]+) pair ([\d.]+)$')
LANES = 4
SLOT_CYCLES = 8


class LeadError(Exception):
    pass


def read_log(path, depth):
    requested = None
    measured = None
    prbs = {}
    leads = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            match = PERIOD_LINE.match(line)
            if match:
                requested = float(match.group(1))
                continue
            match = MEASURED_LINE.match(line)
            if match:
                measured = (float(match.group(1)), float(match.group(2)))
                continue
            if line.startswith('PROBE pass'):
                match = PASS_LINE.match(line)
                if not match:
                    raise LeadError(f'{path}: unparsed probe line {line!r}')
                prbs[int(match.group(1))] = int(match.group(2))
            elif line.startswith('PROBE last'):
                match = LAST_LINE.match(line)
                if not match:
                    raise LeadError(f'{path}: unparsed probe line {line!r}')
                number = int(match.group(2))
                leads.setdefault(number, {})[int(match.group(1))] = float(match.group(4)) - float(match.group(3))
    if requested is None or measured is None:
        raise LeadError(f'{path}: no core_clk period or measured clocks')
    if not prbs:
        raise LeadError(f'{path}: no pass ended')

    # Only passes of more pairs than the FIFO holds are held by credit at their end.
    result = []
    for number, count in sorted(prbs.items()):
        if count * 6 <= depth:
            continue
        lanes = leads.get(number, {})
        if len(lanes) != LANES:
            raise LeadError(f'{path}: pass {number} has the last pair of {len(lanes)} lanes')
        result.extend(lanes.values())
    return requested, measured, result


def main():
    parser = argparse.ArgumentParser(description='pass end against the last pair at the lanes')
    parser.add_argument('--depth', type=int, required=True)
    parser.add_argument('logs', nargs='+')
    args = parser.parse_args()

    try:
        requested = set()
        short_ns = []
        short_cycles = []
        leads = []
        for path in args.logs:
            period, (core, tx), lanes = read_log(path, args.depth)
            requested.add(period)
            for lead in lanes:
                short = args.depth * SLOT_CYCLES * tx - lead
                leads.append(lead)
                short_ns.append(short)
                short_cycles.append(short / core)
        if not leads:
            raise LeadError(f'no pass of more than {args.depth} pairs')
        if len(requested) != 1:
            raise LeadError(f'logs at several core_clk periods: {sorted(requested)}')
    except (LeadError, OSError) as error:
        print(f'pass lead: {error}')
        return 1

    print(f'depth {args.depth}, core_clk {requested.pop():.4f} ns: {len(leads)} pass ends in {len(args.logs)} logs, '
          f'{min(leads):.1f} to {max(leads):.1f} ns before the last pair, '
          f'D slots less {min(short_ns):.1f} to {max(short_ns):.1f} ns '
          f'({min(short_cycles):.1f} to {max(short_cycles):.1f} core cycles)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
