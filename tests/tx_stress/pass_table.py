#!/usr/bin/env python3

import argparse
import os
import re
import sys

PASS_LINE = re.compile(
    r'^PROBE pass (\d+) tag (\w+) prbs (\d+) strobe ([\d.]+) start ([\d.]+) done ([\d.]+) cycles (-?\d+) '
    r'wait (\d+) prb1_wait (\d+) prb1_pops (\d+) min_free (\d+)$')
LAST_LINE = re.compile(r'^PROBE last lane (\d) pass (\d+) tag (\w+) done ([\d.]+) pair ([\d.]+)$')
BENCH_LINE = re.compile(r'^BENCH (PASS|FAIL)$')

# Runs whose passes go into the table, and the failure that the trial expects at a reduced depth.
TABLE_RUNS = ['test=lock', 'test=fullsize', 'test=tx_underflow']
NEVER_PLAYED = re.compile(r'lane \d: symbol \S+ \(strobe at [\d.]+ ns\) never played')
EARLY_COUNT = re.compile(r'stream \d: DL_EARLY ([1-9]\d*), DL_ONTIME \d+, DL_LATE \d+ do not fit')


class TrialError(Exception):
    pass


def read_status(folder):
    path = os.path.join(folder, 'status.txt')
    if not os.path.isfile(path):
        raise TrialError(f'{path} missing')
    status = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or not words[1].isdigit():
                raise TrialError(f'{path}: unparsed line {line.strip()!r}')
            status[words[0]] = int(words[1])
    if not status:
        raise TrialError(f'{path} lists no run')
    return status


def read_run(folder, run, exit_status):
    path = os.path.join(folder, run + '.log')
    if not os.path.isfile(path):
        raise TrialError(f'{path} missing')
    passes = {}
    lanes = {}
    verdict = None
    errors = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            if line.startswith('PROBE pass'):
                match = PASS_LINE.match(line)
                if not match:
                    raise TrialError(f'{path}: unparsed probe line {line!r}')
                number = int(match.group(1))
                passes[number] = {
                    'tag': match.group(2), 'prbs': int(match.group(3)), 'strobe': float(match.group(4)),
                    'done': float(match.group(6)), 'cycles': int(match.group(7)), 'wait': int(match.group(8)),
                    'prb1_wait': int(match.group(9)), 'prb1_pops': int(match.group(10)),
                    'min_free': int(match.group(11))}
            elif line.startswith('PROBE last'):
                match = LAST_LINE.match(line)
                if not match:
                    raise TrialError(f'{path}: unparsed probe line {line!r}')
                number = int(match.group(2))
                pair = float(match.group(5))
                lanes[number] = max(lanes.get(number, pair), pair)
            elif BENCH_LINE.match(line):
                verdict = line.split()[1]
            elif line.startswith('ERROR:'):
                errors.append(line[len('ERROR:'):].strip())
    for number, pair in lanes.items():
        if number in passes:
            passes[number]['last_pair'] = pair
    passed = exit_status == 0 and verdict == 'PASS'
    return {'passed': passed, 'verdict': verdict, 'exit': exit_status, 'passes': passes, 'errors': errors}


def strip_location(error):
    return re.sub(r'^\S+:\d+:\s*', '', error)


def judge(depth, runs, expected_failures):
    problems = []
    failed = sorted(run for run, result in runs.items() if not result['passed'])
    passed = len(runs) - len(failed)
    print(f'depth {depth}: {passed} of {len(runs)} runs pass' + (f', failing {" ".join(failed)}' if failed else ''))
    if set(failed) != set(expected_failures):
        problems.append(f'depth {depth}: failing runs {failed or "none"}, expected {expected_failures or "none"}')
    for run in failed:
        errors = [strip_location(e) for e in runs[run]['errors']]
        for error in errors[:4]:
            print(f'    {run}: {error}')
        if run == 'test=tx_underflow' and run in expected_failures:
            never = [e for e in errors if NEVER_PLAYED.search(e)]
            early = sum(int(m.group(1)) for m in (EARLY_COUNT.search(e) for e in errors) if m)
            print(f'    {run}: {len(never)} lanes with a symbol never played, {early} packets counted early')
            if not never or early == 0:
                problems.append(f'depth {depth}: {run} failed without a symbol never played and early packets')
    return problems


def table(depths, results):
    reference, trial = depths[0], depths[1]
    rows = []
    for run in TABLE_RUNS:
        first = results[reference][run]['passes']
        second = results[trial][run]['passes']
        if not first or not second:
            raise TrialError(f'{run}: no probe lines at depth {reference} or {trial}')
        for number in sorted(first):
            if number not in second or second[number]['tag'] != first[number]['tag']:
                continue
            rows.append((run, number, first[number], second[number]))

    print()
    print(f'pass end after the strobe, core cycles, depth {reference} against {trial} (two-PRB and larger passes)')
    print(f'{"run":20} {"PRBs":>5} {"passes":>6} {"at " + str(reference):>10} {"at " + str(trial):>10} '
          f'{"later by":>10} {"PRB 1 wait":>11} {"pops":>5}')
    groups = {}
    for run, number, a, b in rows:
        if a['prbs'] < 2:
            continue
        groups.setdefault((run, a['prbs']), []).append((a, b))
    for (run, prbs), pairs in sorted(groups.items()):
        at_reference = sorted(a['cycles'] for a, b in pairs)
        at_trial = sorted(b['cycles'] for a, b in pairs)
        later = sorted(b['cycles'] - a['cycles'] for a, b in pairs)
        waits = sorted(b['prb1_wait'] for a, b in pairs)
        pops = sorted(b['prb1_pops'] for a, b in pairs)
        print(f'{run:20} {prbs:5d} {len(pairs):6d} {span(at_reference):>10} {span(at_trial):>10} {span(later):>10} '
              f'{span(waits):>11} {span(pops):>5}')

    print()
    print(f'pass end against the strobe and the last pair sent, ns, depth {reference} against {trial}')
    print(f'{"run":20} {"pass":>4} {"tag":>6} {"PRBs":>5} {"strobe":>10} {"done " + str(reference):>10} '
          f'{"done " + str(trial):>10} {"later":>8} {"pair " + str(reference):>10} {"pair " + str(trial):>10} '
          f'{"lead " + str(reference):>8} {"lead " + str(trial):>8}')
    for run, number, a, b in rows:
        if run == 'test=lock' and a['prbs'] != 2:
            continue
        pair_a = a.get('last_pair')
        pair_b = b.get('last_pair')
        lead_a = f'{pair_a - a["done"]:8.1f}' if pair_a else f'{"none":>8}'
        lead_b = f'{pair_b - b["done"]:8.1f}' if pair_b else f'{"none":>8}'
        print(f'{run:20} {number:4d} {a["tag"]:>6} {a["prbs"]:5d} {a["strobe"]:10.1f} {a["done"]:10.1f} '
              f'{b["done"]:10.1f} {b["done"] - a["done"]:8.1f} {pair_a or 0:10.1f} {pair_b or 0:10.1f} '
              f'{lead_a} {lead_b}')


def span(values):
    return f'{values[0]}' if values[0] == values[-1] else f'{values[0]}-{values[-1]}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--depth', action='append', required=True, metavar='DEPTH[:RUN,...]',
                        help='a depth folder and the runs expected to fail there, the reference first')
    args = parser.parse_args()

    depths = []
    expected = {}
    for item in args.depth:
        depth, _, failures = item.partition(':')
        depths.append(int(depth))
        expected[int(depth)] = [run for run in failures.split(';') if run]
    if len(depths) != 2:
        print('TX DEPTH TRIAL FAIL: two depths are needed')
        return 1

    problems = []
    try:
        results = {}
        for depth in depths:
            folder = os.path.join(args.folder, f'depth{depth}')
            status = read_status(folder)
            results[depth] = {run: read_run(folder, run, code) for run, code in status.items()}
            for run in TABLE_RUNS:
                if run not in results[depth]:
                    raise TrialError(f'depth {depth}: {run} was not run')
            problems += judge(depth, results[depth], expected[depth])
        table(depths, results)
    except TrialError as error:
        problems.append(str(error))

    print()
    for problem in problems:
        print(f'problem: {problem}')
    print('TX DEPTH TRIAL PASS' if not problems else 'TX DEPTH TRIAL FAIL')
    return 0 if not problems else 1


if __name__ == '__main__':
    sys.exit(main())
