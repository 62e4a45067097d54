#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

RESULT_LINE = re.compile(r'^stress (\S+): (?:pass|fail), exit \d+, core_clk \S+ ns, occupancy (\S+), full (\S+) cycles')
LANES = 4
LANE_PERIOD = 2.0345


def draw_case(rng, family, number):
    args = ['+symbols=2', f'+seed={rng.randrange(1, 4_000_000_000)}']

    # LANES AT SPREAD PHASES
    if family.startswith('phase'):
        if family != 'phase':
            args.append(f'+prbs_per_packet={int(family[5:])}')
        args += [f'+low_start={rng.randrange(5000, 62000)}', f'+low_len={rng.randrange(1000, 3600)}']
        for lane in range(LANES):
            args += [f'+offset{lane}={rng.uniform(0, 2.03):.3f}', f'+delay{lane}={rng.randrange(0, 17)}']
        return f'{family}_{number}', ' '.join(args)

    # LANES IN STEP
    packet = rng.choice([1, 2, 17]) if family == 'step' else int(family[4:])
    args.append(f'+prbs_per_packet={packet}')
    args += [f'+low_start={rng.randrange(5000, 62000)}', f'+low_len={rng.randrange(800, 4000)}']
    if rng.random() < 0.7:
        args += [f'+toggle_start={rng.randrange(5000, 62000)}', f'+toggle_len={rng.randrange(400, 10000)}',
                 f'+toggle_percent={rng.choice([10, 50, 70, 90])}']
    base = rng.uniform(0, 2.03)
    delay = rng.randrange(0, 3)
    for lane in range(LANES):
        offset = base if rng.random() < 0.6 else base + rng.choice([-0.2, -0.01, 0.01, 0.2])
        args += [f'+offset{lane}={offset % LANE_PERIOD:.3f}', f'+delay{lane}={delay}']
    return f'{family}_{number}', ' '.join(args)


def run_batch(cases, period, folder, depth):
    os.makedirs(folder, exist_ok=True)
    case_file = os.path.join(folder, 'cases.txt')
    with open(case_file, 'w') as handle:
        for name, args in cases:
            handle.write(f'{name} {args}\n')
    output = subprocess.run(['make', '--no-print-directory', 'stress', f'STRESS_PERIOD_NS={period}',
                             f'STRESS_DIR={folder}', f'STRESS_PARAMS=RX_FIFO_DEPTH={depth}',
                             f'STRESS_CASES={case_file}'], capture_output=True, text=True).stdout
    results = {}
    for line in output.splitlines():
        match = RESULT_LINE.match(line)
        if match:
            results[match.group(1)] = (match.group(2), match.group(3))
    return results


def main():
    parser = argparse.ArgumentParser(description='receive cases drawn at random, run at a small receive depth')
    parser.add_argument('--family', default='step', help='phase, phaseN, step or stepN (N PRBs a packet)')
    parser.add_argument('--count', type=int, default=40)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--period', default='0.8')
    parser.add_argument('--depth', type=int, default=4)
    parser.add_argument('--cases', help='run the cases of this list instead of drawing')
    parser.add_argument('--out', required=True, help='folder under build/')
    args = parser.parse_args()

    if args.cases:
        with open(args.cases) as handle:
            cases = [tuple(line.split(None, 1)) for line in handle if line.strip() and not line.startswith('#')]
        cases = [(name, rest.strip()) for name, rest in cases]
    else:
        rng = random.Random(args.seed)
        cases = [draw_case(rng, args.family, number) for number in range(args.count)]

    # Two runs at a time, each with the stress runs' own thread count.
    halves = [cases[0::2], cases[1::2]]
    with ThreadPoolExecutor(2) as pool:
        results = list(pool.map(lambda item: run_batch(item[1], args.period, f'{args.out}/b{item[0]}', args.depth),
                                enumerate(halves)))
    merged = {**results[0], **results[1]}
    missing = 0
    for name, case_args in cases:
        occupancy, full = merged.get(name, ('none', 'none'))
        missing += occupancy == 'none'
        print(f'{name} occupancy {occupancy} full {full} {case_args}')
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
