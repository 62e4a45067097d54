#!/usr/bin/env python3

import argparse
import re
import sys


def net_connections(text, net):
    match = re.search(r'^    - %s ((?:\( \S+ \S+ \) )+)' % re.escape(net), text, re.M)
    if not match:
        sys.exit('no net %s' % net)
    return re.findall(r'\( (\S+) (\S+) \)', match.group(1))


def net_at(text, component, pin):
    match = re.search(r'^    - (\S+) [^\n]*\( %s %s \)' % (re.escape(component), re.escape(pin)), text, re.M)
    if not match:
        sys.exit('no net on %s/%s' % (component, pin))
    return match.group(1)


def instance_on(text, net, pin):
    found = [component for component, name in net_connections(text, net) if component != 'PIN' and name == pin]
    if len(found) != 1:
        sys.exit('net %s has %d instances on pin %s' % (net, len(found), pin))
    return found[0]


def master_of(text, component):
    match = re.search(r'^    - %s (\S+) ' % re.escape(component), text, re.M)
    if not match:
        sys.exit('no instance ' + component)
    return match.group(1)


def set_master(text, component, master):
    text, count = re.subn(r'^(    - %s )\S+ ' % re.escape(component), r'\g<1>%s ' % master, text, count=1, flags=re.M)
    if count != 1:
        sys.exit('no instance ' + component)
    print('%s: %s' % (component, master))
    return text


def threshold(master):
    return master.rsplit('_', 1)[1]


# CASES
def pin_gate(text, pin):
    output = instance_on(text, pin, 'Y')
    gate = instance_on(text, net_at(text, output, 'A'), 'Y')
    if not master_of(text, gate).startswith('AND2'):
        sys.exit('%s is %s, not an AND' % (gate, master_of(text, gate)))
    return gate


def fclk_xnor(text):
    gate = pin_gate(text, 'tx_fclk0')
    for pin in ('A', 'B'):
        drivers = [component for component, name in net_connections(text, net_at(text, gate, pin))
                   if component != 'PIN' and name == 'Y']
        if len(drivers) == 1 and master_of(text, drivers[0]).startswith('XOR2'):
            master = master_of(text, drivers[0])
            return set_master(text, drivers[0], master.replace('XOR2', 'XNOR2', 1))
    sys.exit('no XOR behind ' + gate)


def gate_drive(text):
    gate = pin_gate(text, 'tx_d1[3]')
    master = master_of(text, gate)
    drive = 'AND2x4' if master.startswith('AND2x2') else 'AND2x2'
    return set_master(text, gate, drive + master[master.index('_'):])


def rx_inverter(text):
    first = instance_on(text, 'rx_d1[2]', 'A')
    return set_master(text, first, 'INVx2_ASAP7_75t_' + threshold(master_of(text, first)))


def tx_drive(text):
    output = instance_on(text, 'tx_d2[1]', 'Y')
    master = master_of(text, output)
    drive = 'BUFx3' if master.startswith('BUFx4_') else 'BUFx4'
    return set_master(text, output, '%s_ASAP7_75t_%s' % (drive, threshold(master)))


def pin_missing(text):
    text, count = re.subn(r'^    - tx_d3\[0\] \+ NET [^;]*;\n', '', text, count=1, flags=re.M)
    if count != 1:
        sys.exit('no pin tx_d3[0]')
    pins = int(re.search(r'^PINS (\d+) ;', text, re.M).group(1))
    print('tx_d3[0] removed, PINS %d' % (pins - 1))
    return re.sub(r'^PINS \d+ ;', 'PINS %d ;' % (pins - 1), text, count=1, flags=re.M)


CASES = {'fclk_xnor': fclk_xnor, 'gate_drive': gate_drive, 'rx_inverter': rx_inverter, 'tx_drive': tx_drive, 'pin_missing': pin_missing}


def main():
    parser = argparse.ArgumentParser(description='Damaged copy of a routed layout for the lane cell check.')
    parser.add_argument('case', choices=sorted(CASES))
    parser.add_argument('def_file')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    damaged = CASES[args.case](text)
    if damaged == text:
        sys.exit('%s changed nothing' % args.case)
    with open(args.output, 'w') as handle:
        handle.write(damaged)
    return 0


if __name__ == '__main__':
    sys.exit(main())
