#!/usr/bin/env python3

import argparse
import collections
import gzip
import re
import sys

import defread

LANES = 4
NIBBLE = 4
DEPTH_MAX = 8                       # cells from a pin before a trace gives up
TRANSMIT_RESET = "u_tx_reset_sync.sync_q"    # the flop whose output gates the transmit pins
RESET_DEPTH_MAX = 24                # cells from a gate back to the synchroniser, through its buffer tree


class Unreadable(Exception):
    pass


class Connections(defread.Def):
    # Only the connections are needed. Leaving the wiring out halves the read time of a routed DEF.
    def _routes(self, words, special):
        pass

    def _parse_special_nets(self):
        pass


# LIBERTY
class Cell:
    def __init__(self):
        self.inputs = []
        self.functions = {}
        self.kind = 'logic'
        self.edge = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                text = line.strip()
                if text.startswith('cell '):
                    match = re.match(r'cell \(\s*"?([^")\s]+)', text)
                    if match:
                        cell = cells.setdefault(match.group(1), Cell())
                        pin = None
                    continue
                if cell is None:
                    continue
                if text.startswith('pin '):
                    pin = re.match(r'pin \(\s*"?([^")\s]+)', text).group(1)
                elif text.startswith('pg_pin '):
                    pin = None
                elif text.startswith('direction') and pin is not None:
                    if 'input' in text and pin not in cell.inputs:
                        cell.inputs.append(pin)
                elif text.startswith('function') and pin is not None:
                    cell.functions[pin] = text.split(':', 1)[1].strip(' ;"').replace(' ', '')
                elif text.startswith('ff '):
                    cell.kind = 'flop'
                elif text.startswith('clocked_on'):
                    cell.edge = 'fall' if text.split(':', 1)[1].strip(' ;"').startswith('!') else 'rise'
                elif text.startswith('latch '):
                    cell.kind = 'latch'
                elif text.startswith('clock_gating_integrated_cell'):
                    cell.kind = 'clock gate'
    for cell in cells.values():
        if cell.kind == 'logic' and len(cell.inputs) == 1 and len(cell.functions) == 1:
            source = cell.inputs[0]
            function = next(iter(cell.functions.values()))
            if function in (source, '(%s)' % source):
                cell.kind = 'buffer'
            elif function in ('!' + source, '!(%s)' % source, '(!%s)' % source):
                cell.kind = 'inverter'
    return cells


# LAYOUT
def read_layout(path):
    layout = Connections(path)
    declared = dict(re.findall(r'^(COMPONENTS|PINS|NETS) (\d+) ;', layout.text, re.M))
    found = {'COMPONENTS': len(layout.components), 'PINS': len(layout.pins), 'NETS': len(layout.nets)}
    for section, count in found.items():
        if section not in declared:
            raise Unreadable('%s: no %s section' % (path, section))
        if int(declared[section]) != count:
            raise Unreadable('%s: %s declares %s entries, %d were read' % (path, section, declared[section], count))
    layout.text = None
    return layout


class Netlist:
    def __init__(self, layout, lef, liberty):
        self.layout = layout
        self.lef = lef
        self.liberty = liberty
        self.net_of = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                if component != 'PIN' and component not in layout.components:
                    raise Unreadable('net %s names the unknown instance %s' % (net, component))
                self.net_of[(component, pin)] = net

    def master(self, component):
        return self.layout.components[component]['master']

    def cell(self, component):
        master = self.master(component)
        if master not in self.liberty:
            raise Unreadable('no Liberty cell %s (instance %s)' % (master, component))
        return self.liberty[master]

    def drives(self, component, pin):
        if component == 'PIN':
            port = self.layout.pins.get(pin)
            return port is not None and port['direction'] == 'INPUT'
        macro = self.lef.macros.get(self.master(component))
        if macro is None or pin not in macro['pins']:
            raise Unreadable('no LEF pin %s of %s (instance %s)' % (pin, self.master(component), component))
        return macro['pins'][pin]['direction'] == 'OUTPUT'

    def port(self, name, direction):
        port = self.layout.pins.get(name)
        if port is None:
            raise Unreadable('missing pin ' + name)
        if port['direction'] != direction or port['net'] not in self.layout.nets:
            raise Unreadable('pin %s is %s on net %s' % (name, port['direction'], port['net']))
        return port['net']

    def drivers(self, net):
        return [(component, pin) for component, pin in self.layout.nets[net] if self.drives(component, pin)]

    # Back from a net to the flops behind it, through any cell.
    def source(self, net, depth, problems, flops):
        drivers = self.drivers(net)
        if len(drivers) != 1:
            problems.append('net %s has %d drivers' % (net, len(drivers)))
            return '%d drivers' % len(drivers)
        component, pin = drivers[0]
        if component == 'PIN':
            problems.append('reaches the port ' + pin)
            return 'port ' + pin
        master = self.master(component)
        cell = self.cell(component)
        if cell.kind == 'flop':
            flops.append(component)
            return '%s %s' % (master, cell.edge)
        loads = len(self.layout.nets[net]) - 1
        text = master if loads == 1 else '%s [%d loads]' % (master, loads)
        if cell.kind in ('latch', 'clock gate'):
            problems.append('%s %s (%s)' % (cell.kind, component, master))
            return text
        if depth == DEPTH_MAX:
            problems.append('no flop within %d cells' % DEPTH_MAX)
            return text + ' < ...'
        branches = []
        for pin in cell.inputs:
            if (component, pin) not in self.net_of:
                problems.append('%s/%s unconnected' % (component, pin))
                branches.append((pin, 'open'))
            elif self.reset_behind(self.net_of[(component, pin)]):
                branches.append((pin, 'transmit reset'))
            else:
                branches.append((pin, self.source(self.net_of[(component, pin)], depth + 1, problems, flops)))
        if len(branches) == 1:
            return '%s < %s' % (text, branches[0][1])
        return '%s < (%s)' % (text, ', '.join('%s: %s' % branch for branch in branches))

    # The gate at a transmit pin takes the transmit reset, which the lane shares and repair buffers as it needs.
    # A net is that reset when every flop behind it is the transmit reset synchroniser's last flop.
    def reset_behind(self, net):
        flops = set()
        self.flops_behind(net, 1, flops)
        return bool(flops) and all(flop.startswith(TRANSMIT_RESET) for flop in flops)

    def flops_behind(self, net, depth, flops):
        drivers = self.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == 'PIN':
            return
        component = drivers[0][0]
        cell = self.cell(component)
        if cell.kind == 'flop':
            flops.add(component)
        elif cell.kind in ('latch', 'clock gate') or depth == RESET_DEPTH_MAX:
            flops.add('?')
        else:
            for pin in cell.inputs:
                if (component, pin) in self.net_of:
                    self.flops_behind(self.net_of[(component, pin)], depth + 1, flops)

    # Forward from a net to the flops it feeds, through buffers and inverters only.
    def loads(self, net, depth, problems, flops):
        branches = []
        for component, pin in self.layout.nets[net]:
            if component == 'PIN' or self.drives(component, pin):
                continue
            master = self.master(component)
            cell = self.cell(component)
            if cell.kind == 'flop':
                flops.append(component)
                if pin == 'D':
                    branches.append('%s %s' % (master, cell.edge))
                else:
                    problems.append('reaches %s at %s' % (component, pin))
                    branches.append('%s %s at %s' % (master, cell.edge, pin))
                continue
            if cell.kind not in ('buffer', 'inverter'):
                problems.append('%s %s (%s) at %s' % (cell.kind, component, master, pin))
                branches.append('%s at %s' % (master, pin))
                continue
            if depth == DEPTH_MAX:
                problems.append('no flop within %d cells' % DEPTH_MAX)
                branches.append(master + ' > ...')
                continue
            if cell.kind == 'inverter':
                problems.append('inverter %s (%s)' % (component, master))
            output = next(iter(cell.functions))
            if (component, output) not in self.net_of:
                problems.append('%s/%s unconnected' % (component, output))
                branches.append(master + ' > open')
                continue
            branches.append('%s > %s' % (master, self.loads(self.net_of[(component, output)], depth + 1, problems, flops)))
        if not branches:
            problems.append('net %s has no load' % net)
            return 'no load'
        if len(branches) == 1:
            return branches[0]
        return '(%s)' % ', '.join(sorted(branches))

    # Back from the flops' clock pin to a port, through buffers only.
    def clock(self, flops, problems):
        nets = sorted({self.net_of.get((flop, 'CLK')) for flop in flops}, key=str)
        if len(nets) != 1 or nets[0] is None:
            problems.append('%d flops on %d clock nets' % (len(flops), len(nets)))
            return None, '%d clock nets' % len(nets)
        net = nets[0]
        hops = []
        for depth in range(DEPTH_MAX):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                problems.append('clock net %s has %d drivers' % (net, len(drivers)))
                return None, ' > '.join(['%d drivers' % len(drivers)] + hops[::-1])
            component, pin = drivers[0]
            if component == 'PIN':
                return pin, ' > '.join([pin] + hops[::-1] + ['%d flops' % len(flops)])
            master = self.master(component)
            cell = self.cell(component)
            hops.append(master)
            if cell.kind == 'inverter':
                problems.append('inverter %s (%s) in the clock path' % (component, master))
            elif cell.kind != 'buffer':
                problems.append('%s %s (%s) in the clock path' % (cell.kind, component, master))
                return None, ' > '.join(hops[::-1])
            net = self.net_of.get((component, cell.inputs[0]))
            if net is None:
                problems.append('%s/%s unconnected' % (component, cell.inputs[0]))
                return None, ' > '.join(hops[::-1])
        problems.append('no clock port within %d cells' % DEPTH_MAX)
        return None, ' > '.join(hops[::-1])


# CHECKS
def edges(netlist, flops):
    return sorted(netlist.cell(flop).edge for flop in flops)


def compare(pins, chains, problems):
    counts = collections.Counter(chains[pin] for pin in pins)
    if len(counts) > 1:
        common = counts.most_common(1)[0][0]
        odd = [pin for pin in pins if chains[pin] != common]
        problems.append('%d chains, %s %s' % (len(counts), ' '.join(odd), 'differs' if len(odd) == 1 else 'differ'))


def transmit_lane(netlist, lane, rows):
    pins = ['tx_fclk%d' % lane, 'tx_frm%d' % lane] + ['tx_d%d[%d]' % (lane, bit) for bit in range(NIBBLE)]
    problems = []
    chains = {}
    lane_flops = []
    for pin in pins:
        flops = []
        found = []
        chains[pin] = netlist.source(netlist.port(pin, 'OUTPUT'), 1, found, flops)
        if edges(netlist, flops) != ['fall', 'rise']:
            found.append('%d flops, edges %s' % (len(flops), ' '.join(edges(netlist, flops)) or 'none'))
        problems.extend('%s: %s' % (pin, problem) for problem in found)
        lane_flops.extend(flops)
        rows.append(('tx%d' % lane, pin, chains[pin]))
    compare(pins, chains, problems)
    port, chain = netlist.clock(lane_flops, problems)
    if port is not None and port != 'tx_clk':
        problems.append('flops clocked from %s' % port)
    rows.append(('tx%d' % lane, port or 'clock', chain))
    summary = '%d pins on one chain, a rise and a fall flop each, %d flops on one clock net from tx_clk' % (
        len(pins), len(lane_flops))
    return 'transmit lane %d' % lane, problems, summary


def receive_lane(netlist, lane, rows):
    pins = ['rx_frm%d' % lane] + ['rx_d%d[%d]' % (lane, bit) for bit in range(NIBBLE)]
    clock = 'rx_fclk%d' % lane
    netlist.port(clock, 'INPUT')
    problems = []
    chains = {}
    lane_flops = []
    for pin in pins:
        flops = []
        found = []
        chains[pin] = netlist.loads(netlist.port(pin, 'INPUT'), 1, found, flops)
        if edges(netlist, flops) != ['fall', 'rise']:
            found.append('%d flops, edges %s' % (len(flops), ' '.join(edges(netlist, flops)) or 'none'))
        problems.extend('%s: %s' % (pin, problem) for problem in found)
        lane_flops.extend(flops)
        rows.append(('rx%d' % lane, pin, chains[pin]))
    compare(pins, chains, problems)
    port, chain = netlist.clock(lane_flops, problems)
    if port is not None and port != clock:
        problems.append('capture flops clocked from %s' % port)
    rows.append(('rx%d' % lane, clock, chain))
    summary = '%d pins on one chain, no inverter, a rise and a fall flop each, %d flops on one clock net from %s' % (
        len(pins), len(lane_flops), clock)
    return 'receive lane %d' % lane, problems, summary


def lane_numbers(layout):
    numbers = set()
    for name in layout.pins:
        match = re.match(r'^(?:tx_fclk|tx_frm|tx_d|rx_fclk|rx_frm|rx_d)(\d+)(\[\d+\])?$', name)
        if match:
            numbers.add(int(match.group(1)))
    return numbers


def print_rows(rows):
    width = max(len(pin) for lane, pin, chain in rows)
    print('Lane  %-*s  Chain' % (width, 'Pin'))
    for lane, pin, chain in rows:
        print('%-4s  %-*s  %s' % (lane, width, pin, chain))
    print()


def main():
    parser = argparse.ArgumentParser(description='Every pin of a lane must reach its flops through the same cells.')
    parser.add_argument('def_file', help='routed layout')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    args = parser.parse_args()

    try:
        lef = defread.Lef()
        for path in args.lef:
            lef.read(path)
        liberty = read_liberty(args.liberty)
        layout = read_layout(args.def_file)
        netlist = Netlist(layout, lef, liberty)
        numbers = lane_numbers(layout)
        if numbers != set(range(LANES)):
            raise Unreadable('lane pins of lanes %s, expected 0 to %d' % (sorted(numbers), LANES - 1))

        print('Lane cells of %s' % args.def_file)
        print()
        failed = 0
        for lane in range(LANES):
            for check in (transmit_lane, receive_lane):
                rows = []
                name, problems, summary = check(netlist, lane, rows)
                print_rows(rows)
                if problems:
                    failed += 1
                    print('FAIL %s: %s' % (name, '; '.join(problems)))
                else:
                    print('pass %s: %s' % (name, summary))
                print()
    except (Unreadable, OSError) as error:
        print('ERROR: %s' % error)
        return 2

    if failed:
        print('FAIL: %d of %d lane groups differ' % (failed, 2 * LANES))
        return 1
    print('PASS: %d lane groups, every pin of a lane on the same cells' % (2 * LANES))
    return 0


if __name__ == '__main__':
    sys.exit(main())
