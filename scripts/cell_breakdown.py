#!/usr/bin/env python3

import argparse
import collections
import glob
import hashlib
import os
import re
import sys

# UNITS
# First match wins, so a nested instance comes before its parent.
UNIT_ROWS = [
    ('u_rx_lane', 'Receive lanes (4)'),
    ('u_rx_fifo', 'Receive FIFOs (4)'),
    ('u_ul_compress', 'Compressor'),
    ('u_ul_packetizer', 'Packetizer'),
    ('u_ul_framebuf', 'Frame buffer'),
    ('u_symtime', 'Symbol time'),
    ('u_downlink.u_parser.u_classify', 'Classifier'),
    ('u_downlink.u_parser', 'Parser'),
    ('u_downlink.u_reorder', 'Reorder buffer'),
    ('u_downlink.u_playout', 'Playout'),
    ('u_tx_fifo', 'Transmit FIFOs (4)'),
    ('u_tx_lane', 'Transmit lanes (4)'),
    ('u_underflow_sync', 'Underflow crossings (4)'),
    ('u_regs', 'Registers'),
    ('u_counters', 'Counters'),
    ('u_core_reset_sync', 'Reset synchronisers (6)'),
    ('u_tx_reset_sync', 'Reset synchronisers (6)'),
    ('u_rx_reset_sync', 'Reset synchronisers (6)'),
]
SHARED_ROW = 'Logic of no single unit'

# Flops of a crossing FIFO by register name
FIFO_PARTS = [
    (re.compile(r'^storage\b'), 'storage'),
    (re.compile(r'^(wr|rd)_(binary|gray)\b'), 'pointer'),
    (re.compile(r'^(rd|wr)_binary_sync\b'), 'pointer'),
    (re.compile(r'^u_(rd|wr)_gray_sync\.'), 'pointer synchroniser'),
    (re.compile(r'^u_(wr|rd)_link\.u_sync\.'), 'handshake synchroniser'),
    (re.compile(r'^u_(wr|rd)_link\.'), 'handshake state'),
]
FIFO_PREFIX = re.compile(r'^(u_rx_fifo\d|u_tx_fifo\d)\.')

ANONYMOUS = re.compile(r'^_\d+_$')
INSTANCE = re.compile(r'^\s*([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($')
PIN = re.compile(r'^\s*\.(\w+)\((.*)\)\s*,?\s*$')


def read_lef(lef_dir):
    outputs = {}
    blocks = set()
    paths = sorted(glob.glob(os.path.join(lef_dir, '*.lef')))
    if not paths:
        sys.exit('no LEF files in %s' % lef_dir)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == 'CLASS' and macro and words[1] == 'BLOCK':
                    blocks.add(macro)
                elif words[0] == 'PIN' and macro:
                    pin = re.sub(r'\[\d+\]$', '', words[1])
                elif words[0] == 'DIRECTION' and macro and pin and words[1] == 'OUTPUT':
                    outputs[macro].add(pin)
    return outputs, blocks


def split_nets(text):
    text = text.strip()
    if text.startswith('{'):
        return [net.strip() for net in text.strip('{} ').split(',') if net.strip()]
    return [text] if text else []


def read_netlist(path):
    instances = []
    module = None
    current = None
    with open(path) as handle:
        for line in handle:
            if current is not None:
                if line.strip() == ');':
                    instances.append(current)
                    current = None
                    continue
                match = PIN.match(line)
                if not match:
                    sys.exit('%s: cannot read pin line: %s' % (path, line.strip()))
                current[2].append((match.group(1), split_nets(match.group(2))))
                continue
            stripped = line.strip()
            if stripped.startswith('module '):
                if module is not None:
                    sys.exit('%s: more than one module, the netlist must be flat' % path)
                module = stripped.split()[1].split('(')[0]
                continue
            if stripped.startswith('assign '):
                sys.exit('%s: assign statements are not read' % path)
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
                current = (match.group(1), match.group(2).lstrip('\\'), [])
    if module is None or not instances:
        sys.exit('%s: no module with instances' % path)
    return module, instances


def unit_of(name):
    for prefix, row in UNIT_ROWS:
        if name == prefix or name.startswith(prefix):
            head = re.match(re.escape(prefix) + r'\d*', name).group(0)
            return head, row
    return None, None


def fifo_part(name):
    match = FIFO_PREFIX.match(name)
    if not match:
        return None
    register = name[match.end():]
    for pattern, part in FIFO_PARTS:
        if pattern.search(register):
            return part
    sys.exit('FIFO flop of no known part: %s' % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--lef-dir', default=os.path.join(
        os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef'))
    parser.add_argument('--shared-max', type=float, default=0.02,
                        help='largest share of cells left to no single unit')
    parser.add_argument('--instances', action='store_true', help='also list cells by top-level instance')
    args = parser.parse_args()

    lef_outputs, blocks = read_lef(args.lef_dir)
    module, instances = read_netlist(args.netlist)

    # CELL KINDS
    kinds = []
    for cell, name, pins in instances:
        if cell not in lef_outputs:
            sys.exit('%s has no LEF view (%s)' % (cell, name))
        pin_names = {pin for pin, _ in pins}
        if cell in blocks:
            kinds.append('macro')
        elif cell.startswith('ICG'):
            kinds.append('gate')
        elif 'CLK' in pin_names:
            kinds.append('flop')
        else:
            kinds.append('logic')

    # UNITS OF NAMED CELLS
    heads = []
    head_index = {}
    head_row = {}
    cell_head = [None] * len(instances)
    for index, (cell, name, pins) in enumerate(instances):
        if ANONYMOUS.match(name):
            if kinds[index] != 'logic':
                sys.exit('unnamed %s %s, its unit cannot be told' % (kinds[index], name))
            continue
        head, row = unit_of(name)
        if head is None:
            sys.exit('no unit for %s' % name)
        if head not in head_index:
            head_index[head] = len(heads)
            heads.append(head)
            head_row[head] = row
        cell_head[index] = head_index[head]

    # CONNECTIVITY
    driver = {}
    loads = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins:
            for net in nets:
                if re.match(r"^\d+'[bh]", net):
                    continue
                if pin in lef_outputs[cell]:
                    if net in driver:
                        sys.exit('net %s has two drivers' % net)
                    driver[net] = index
                else:
                    loads[net].append(index)

    # FAN-IN AND FAN-OUT UNITS
    # Unnamed cells carry the set of units whose registers reach them and that they reach, as bit masks.
    logic = [index for index, kind in enumerate(kinds) if kind == 'logic']
    inputs_of = collections.defaultdict(list)
    outputs_of = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins:
            for net in nets:
                (outputs_of if pin in lef_outputs[cell] else inputs_of)[index].append(net)

    def source_mask(index):
        return 1 << cell_head[index] if cell_head[index] is not None and kinds[index] != 'logic' else 0

    fan_in = {}
    pending = collections.Counter()
    ready = []
    for index in logic:
        count = sum(1 for net in inputs_of[index] if net in driver and kinds[driver[net]] == 'logic')
        pending[index] = count
        if count == 0:
            ready.append(index)
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        mask = 0
        for net in inputs_of[index]:
            if net in driver:
                source = driver[net]
                mask |= fan_in[source] if kinds[source] == 'logic' else source_mask(source)
        fan_in[index] = mask
        for net in outputs_of[index]:
            for load in loads[net]:
                if kinds[load] == 'logic':
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if len(order) != len(logic):
        sys.exit('combinational loop through %d cells' % (len(logic) - len(order)))

    fan_out = {}
    for index in reversed(order):
        mask = 0
        for net in outputs_of[index]:
            for load in loads[net]:
                mask |= fan_out[load] if kinds[load] == 'logic' else source_mask(load)
        fan_out[index] = mask

    def single(mask):
        return mask != 0 and mask & (mask - 1) == 0

    # Each unnamed cell goes to the unit that drives most of its inputs, taken in signal order so that a cell
    # inherits the unit of the unnamed cells before it. Ties go to the unit that the cell drives.
    for index in order:
        votes = collections.Counter()
        for net in inputs_of[index]:
            source = driver.get(net)
            if source is not None and cell_head[source] is not None:
                votes[cell_head[source]] += 1
        if votes:
            best = max(votes.values())
            leaders = [head for head, count in votes.items() if count == best]
            reached = [head for head in leaders if fan_out[index] >> head & 1]
            if len(leaders) == 1:
                cell_head[index] = leaders[0]
            elif len(reached) == 1:
                cell_head[index] = reached[0]
        if cell_head[index] is None:
            for mask in (fan_out[index], fan_in[index]):
                if single(mask):
                    cell_head[index] = mask.bit_length() - 1
                    break

    # QN INVERTERS
    qn_inverter = set()
    for index in logic:
        if not instances[index][0].startswith('INV'):
            continue
        for net in inputs_of[index]:
            source = driver.get(net)
            if source is not None and kinds[source] == 'flop' and \
                    dict(instances[source][2]).get('QN') == [net]:
                qn_inverter.add(index)

    # COUNTS
    rows = collections.OrderedDict()
    for _, row in UNIT_ROWS:
        rows.setdefault(row, collections.Counter())
    rows[SHARED_ROW] = collections.Counter()
    parts = {'Receive FIFOs (4)': collections.Counter(), 'Transmit FIFOs (4)': collections.Counter()}
    per_instance = collections.Counter()
    for index, kind in enumerate(kinds):
        head = cell_head[index]
        row = SHARED_ROW if head is None else head_row[heads[head]]
        counts = rows[row]
        if kind == 'macro':
            counts['macros'] += 1
            continue
        counts['cells'] += 1
        if head is not None:
            per_instance[heads[head]] += 1
        if kind == 'flop':
            counts['flops'] += 1
            part = fifo_part(instances[index][1])
            if part:
                parts[row][part] += 1
        elif kind == 'gate':
            counts['gates'] += 1
        elif index in qn_inverter:
            counts['qn'] += 1
        else:
            counts['logic'] += 1
        if row in parts and kind != 'flop':
            parts[row]['QN inverters' if index in qn_inverter else 'other logic'] += 1

    total = collections.Counter()
    for counts in rows.values():
        total.update(counts)
    flops_by_type = sum(1 for kind in kinds if kind == 'flop')
    if total['flops'] != flops_by_type or total['cells'] + total['macros'] != len(instances):
        sys.exit('counts do not add up')

    # TABLES
    def number(value):
        return '{:,}'.format(value)

    def simple_table(header, body):
        widths = [max(len(values[column]) for values in [header] + body) for column in range(len(header))]
        rule = '  '.join('=' * width for width in widths)

        def line(values):
            cells = [values[0].ljust(widths[0])]
            cells += [text.rjust(width) for text, width in zip(values[1:], widths[1:])]
            return '  '.join(cells).rstrip()

        print(rule)
        print(line(header))
        print(rule)
        for values in body:
            print(line(values))
        print(rule)
        print()

    with open(args.netlist, 'rb') as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    print('Netlist %s (sha256 %s), module %s' % (args.netlist, digest, module))
    print()

    body = []
    for row, counts in list(rows.items()) + [('Total', total)]:
        if not counts['cells'] and row != 'Total':
            continue
        body.append([row, number(counts['cells']), number(counts['flops']), number(counts['qn']),
                     number(counts['gates']), number(counts['logic']),
                     '%.1f%%' % (100.0 * counts['cells'] / total['cells']),
                     number(counts['macros'])])
    simple_table(['Unit', 'Cells', 'Flops', 'QN inverters', 'Clock gates', 'Other logic', 'Share', 'Macros'], body)

    body = []
    both = parts['Receive FIFOs (4)'] + parts['Transmit FIFOs (4)']
    for part in ('storage', 'pointer', 'pointer synchroniser', 'handshake synchroniser', 'handshake state',
                 'QN inverters', 'other logic'):
        label = part if part in ('QN inverters', 'other logic') else part + ' flops'
        body.append([label[0].upper() + label[1:]] +
                    [number(counter[part]) for counter in (parts['Receive FIFOs (4)'],
                                                           parts['Transmit FIFOs (4)'], both)])
    body.append(['Cells'] + [number(sum(counter.values())) for counter in (parts['Receive FIFOs (4)'],
                                                                          parts['Transmit FIFOs (4)'], both)])
    simple_table(['Crossing FIFOs', 'Receive (4)', 'Transmit (4)', 'All eight'], body)

    crossing_flops = sum(both[part] for part in both if part not in ('QN inverters', 'other logic'))
    print('Crossing FIFOs: %.1f%% of cells, %.1f%% of flops' % (
        100.0 * sum(both.values()) / total['cells'], 100.0 * crossing_flops / total['flops']))
    print('Standard cells %s, flops %s, QN inverters %s, clock gates %d, macros %d' % (
        number(total['cells']), number(total['flops']), number(total['qn']), total['gates'], total['macros']))
    if args.instances:
        print()
        for head in sorted(per_instance):
            print('%-34s %7s' % (head, number(per_instance[head])))

    shared = rows[SHARED_ROW]['cells']
    if shared > args.shared_max * total['cells']:
        sys.exit('%s cells (%.1f%%) belong to no single unit, above the %.1f%% allowed' % (
            number(shared), 100.0 * shared / total['cells'], 100.0 * args.shared_max))


if __name__ == '__main__':
    main()
