#!/usr/bin/env python3
"""Write the chip's copy of each mode's constraints for each corner, with sign-off's reference registers in place of the helper."""

import argparse
import os
import re
import sys

MODES = ['func', 'shift']
CORNERS = ['SS', 'TT', 'FF']
PROC = 'sennar_fhp_clock_reference'
SOURCED = re.compile(r'^[ \t]*source\s+\[file join \[file dirname \[info script\]\] (\S+\.sdc)\][ \t]*$', re.M)
HELPER = re.compile(r'^[ \t]*source\s+/opt/signoff/sdc\.tcl[ \t]*$', re.M)
PIN_NAME = re.compile(r'^[^\s{}\\"]+$')

# The router's timer warns at a multicycle of 0 or -1 and at an output window whose -min lies over its -max.
# In the copies the transmit window counts from the next tx_fclk edge instead, which sets the same setup and
# hold edges with the default multicycle.
TRANSMIT_BLOCK = """\
    set_output_delay -clock tx_fclk$lane -max -100 $pins
    set_output_delay -clock tx_fclk$lane -min 100 $pins
    set_output_delay -clock tx_fclk$lane -clock_fall -max -100 $pins -add_delay
    set_output_delay -clock tx_fclk$lane -clock_fall -min 100 $pins -add_delay
    # The pins are edge-aligned with the forwarded clock, so data launched by a tx_clk edge is compared with the
    # same edge of tx_fclk for setup and for hold, never with the next one. The testbench asserts this on every
    # lane: the data pins move only at the tx_clk edges that the forwarded clock follows.
    set_multicycle_path 0 -setup -to $pins
    set_multicycle_path -1 -hold -to $pins
"""
TRANSMIT_COPY = """\
    # The pins are edge-aligned with the forwarded clock. Setup is checked at the next tx_fclk edge, one period
    # after the edge that the pins align to, so the late budget is that period less 100 ps, and hold at the
    # edge itself. This is the window of the block's constraints, there written as multicycles of 0 and -1.
    set_output_delay -clock tx_fclk$lane -max [expr {$lane_period - 100}] $pins
    set_output_delay -clock tx_fclk$lane -min 100 $pins
    set_output_delay -clock tx_fclk$lane -clock_fall -max [expr {$lane_period - 100}] $pins -add_delay
    set_output_delay -clock tx_fclk$lane -clock_fall -min 100 $pins -add_delay
"""


class CopyError(Exception):
    pass


def read_table(path):
    rows, checksum, run = {}, None, None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith('#'):
            match = re.match(r'# Layout: final\.def sha256 ([0-9a-f]{64})$', line)
            checksum = match.group(1) if match else checksum
            match = re.search(r'from sign-off run (\S+?),', line)
            run = match.group(1) if match else run
            continue
        words = line.split('\t')
        if words == ['mode', 'corner', 'clock', 'reference_pin']:
            continue
        if len(words) != 4 or not PIN_NAME.match(words[3]):
            raise CopyError('%s:%d: unparsed row: %s' % (path, number, line))
        mode, corner, clock, pin = words
        if (mode, corner, clock) in rows:
            raise CopyError('%s:%d: %s %s %s appears twice' % (path, number, mode, corner, clock))
        rows[mode, corner, clock] = pin
    if checksum is None or run is None:
        raise CopyError('%s: no sign-off run or layout checksum in its comment lines' % path)
    return rows, checksum, run


def layout_checksum(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[1] == 'final.def':
                return words[0]
    raise CopyError('%s: no checksum of final.def' % path)


def reference_block(registers, corner, run):
    width = max(len(clock) for clock in registers)
    lines = [
        '# CLOCK ARRIVAL',
        '# Port budgets count from the clock arrival at one register a clock, the one that sign-off run %s' % run,
        '# chose nearest the mean arrival at %s. The clocks are propagated, because a budget only holds with the' % corner,
        '# arrival of the tree at that register. Timed flat in the chip, each pin takes the block\'s instance path.',
        'set_propagated_clock [all_clocks]',
        '',
        'proc %s {clock} {' % PROC,
        '    set registers {',
    ]
    lines += ['        %-*s {%s}' % (width, clock, pin) for clock, pin in sorted(registers.items())]
    lines += [
        '    }',
        '    return [list -clock $clock -reference_pin [get_pins [dict get $registers $clock]]]',
        '}',
    ]
    return '\n'.join(lines)


def inline(constraints, name, seen=()):
    if name in seen:
        raise CopyError('%s sources itself' % name)
    path = os.path.join(constraints, name)
    with open(path) as handle:
        text = handle.read().rstrip('\n')
    text = SOURCED.sub(lambda match: '\n' + inline(constraints, match.group(1), seen + (name,)) + '\n', text)
    return re.sub(r'\n{3,}', '\n\n', text)


def copy_text(constraints, mode, corner, registers, run, multicycle=False):
    text = inline(constraints, 'sennar_fhp_%s.sdc' % mode)
    text, count = HELPER.subn(lambda match: '\n' + reference_block(registers, corner, run) + '\n', text)
    if count != 1:
        raise CopyError('%s: expected one source line of the clock arrival helper, found %d' % (mode, count))
    text = re.sub(r'\n{3,}', '\n\n', re.sub(r'\bat_mean_arrival\b', PROC, text)).strip('\n')
    if mode == 'func' and not multicycle:
        if text.count(TRANSMIT_BLOCK) != 1:
            raise CopyError('func: the transmit window is not written as expected, so it cannot be rewritten')
        text = text.replace(TRANSMIT_BLOCK, TRANSMIT_COPY)
    for word in ('source', '/opt/signoff', 'info script'):
        if re.search(r'(^|[\s\[])%s\b' % re.escape(word), text, re.M):
            raise CopyError('%s: the copy still holds "%s"' % (mode, word))
    head = [
        '# sennar_fhp in mode %s at corner %s, for reading alone: it sources nothing. Written by' % (mode, corner),
        '# scripts/handoff_sdc.py from constraints/sennar_fhp_%s.sdc and the files that it sources.' % mode,
        '',
    ]
    return '\n'.join(head) + '\n' + text + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--constraints', default='constraints')
    parser.add_argument('--registers', default='constraints/reference_registers.tsv')
    parser.add_argument('--layout-sum', help='checksums of the layout that the copies are for (layout.sum)')
    parser.add_argument('--multicycle', action='store_true',
                        help='keep the transmit window as the block writes it, to compare the two forms')
    parser.add_argument('output_dir')
    args = parser.parse_args()

    try:
        rows, checksum, run = read_table(args.registers)
        if args.layout_sum and layout_checksum(args.layout_sum) != checksum:
            raise CopyError('%s is of another layout than sign-off run %s: make reference-registers after its sign-off'
                            % (args.layout_sum, run))
        texts = {}
        for mode in MODES:
            for corner in CORNERS:
                registers = {clock: pin for (row_mode, row_corner, clock), pin in rows.items()
                             if (row_mode, row_corner) == (mode, corner)}
                if not registers:
                    raise CopyError('%s: no reference register for %s at %s' % (args.registers, mode, corner))
                name = 'sennar_fhp_%s_%s.sdc' % (mode, corner)
                mark = '# written by make handoff from the routed layout whose final.def has sha256 %s\n' % checksum
                texts[name] = mark + copy_text(args.constraints, mode, corner, registers, run, args.multicycle)
    except (OSError, CopyError) as error:
        print('FAIL: %s' % error)
        return 1

    os.makedirs(args.output_dir, exist_ok=True)
    for name, text in texts.items():
        with open(os.path.join(args.output_dir, name), 'w') as handle:
            handle.write(text)
    print('%s: %d copies, reference registers of sign-off run %s' % (args.output_dir, len(texts), run))
    return 0


if __name__ == '__main__':
    sys.exit(main())
