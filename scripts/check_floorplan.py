#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets of the block."""

import argparse
import math
import re
import sys

import defread

# TARGETS
TARGET_UTILIZATION = 0.52           # cells, taps and macros over the square core that the floorplan derives
CORE_MARGIN = 2.16                  # um, die edge to core edge
CORE_STEP = 2.16                    # um, the core grid
DIE_AREA_MAX = 78850.0              # um2
TAP_MASTER = 'TAPCELL_ASAP7_75t_R'
ROW_HEIGHT = 0.27
TAP_DISTANCE = 25.0
PLACED_UTILIZATION_MAX = 0.65
ASPECT_MAX = 1.05                   # longer side over shorter side of the core
REORDER_MACRO = 'fakeram7_2048x39'
FRAMEBUF_MACRO = 'fakeram_256x64'
CHANNEL_MIN = 15.0                  # um between the two macros of a stream
SIGNAL_LAYERS = 'M1-M7'
RESERVED_LAYER = 'M7'
RESERVED_PERIOD = 3
SCAN_CHAINS = {'core_clk': 10, 'tx_clk': 2, 'rx_fclk0': 1, 'rx_fclk1': 1, 'rx_fclk2': 1, 'rx_fclk3': 1}
SYNCHRONISER_FIRST_STAGE = re.compile(r'sync_meta')
LANE_GROUP_SPAN = 6.0               # um from a lane clock pin to the farthest pin of its group
CLOCK_PORTS = ['core_clk', 'tx_clk', 'rx_fclk0', 'rx_fclk1', 'rx_fclk2', 'rx_fclk3']


def pin_side(name):
    """Edge and layer that a port belongs on."""
    if re.match(r'^(rx_fclk|rx_d|rx_frm|tx_fclk|tx_d|tx_frm)\d', name) or name == 'tx_clk':
        return 'west', 'M4'
    if name.startswith(('ul_axis_', 'dl_axis_')) or name == 'core_clk':
        return 'east', 'M4'
    if name in ('VDD', 'VSS'):
        return 'supply', 'M9'
    return 'north', 'M5'


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print('%s %s' % ('pass' if passed else 'FAIL', text))
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^set\s+(\w+)\s+(\{[^}]*\}|\S+)', line)
            if match:
                settings[match.group(1)] = match.group(2).strip('{}')
    return settings


def core_box(layout):
    xs1, ys1, xs2, ys2 = [], [], [], []
    for x, y, count, step in layout.rows:
        xs1.append(x)
        ys1.append(y)
        xs2.append(x + count * step)
    row_height = None
    ys = sorted(set(ys1))
    if len(ys) > 1:
        row_height = ys[1] - ys[0]
    return min(xs1), min(ys1), max(xs2), max(ys1) + row_height


def component_box(component, macro, units):
    width, height = defread.placed_size(component['orient'], *macro['size'])
    return (component['x'], component['y'], component['x'] + width * units, component['y'] + height * units)


def pin_sides_of_macro(macro, orient):
    """Edges of the placed macro on which its signal pins lie."""
    width, height = macro['size']
    sides = set()
    for pin in macro['pins'].values():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        for layer, rect in pin['shapes']:
            x1, y1, x2, y2 = defread.transform(rect, orient, width, height)
            if x1 <= 1e-3:
                sides.add('west')
            elif x2 >= width - 1e-3:
                sides.add('east')
    return sides


def read_pins_on_top(macro, orient):
    """Whether the read data pins of the placed macro lie above its address pins."""
    width, height = macro['size']

    def middle(prefix):
        ys = [sum(defread.transform(rect, orient, width, height)[1::2]) / 2
              for name, pin in macro['pins'].items() if name.startswith(prefix) for layer, rect in pin['shapes']]
        return sum(ys) / len(ys)

    return middle('rd_out') > middle('addr_in')


def utilization(layout, lef):
    units = layout.units
    area = 0.0
    for component in layout.components.values():
        macro = lef.macros.get(component['master'])
        if macro:
            area += macro['size'][0] * macro['size'][1]
    x1, y1, x2, y2 = core_box(layout)
    return area / ((x2 - x1) * (y2 - y1) / units / units)


def start_utilization(layout, lef, side):
    """Cells and macros of the layout, with taps estimated as the floorplan does, over a square core."""
    area = 0.0
    tap_area = None
    for component in layout.components.values():
        macro = lef.macros.get(component['master'])
        if not macro:
            continue
        if component['master'] == TAP_MASTER:
            tap_area = macro['size'][0] * macro['size'][1]
            continue
        area += macro['size'][0] * macro['size'][1]
    if tap_area is None:
        sys.exit('no %s in the layout' % TAP_MASTER)
    taps = math.ceil(side / ROW_HEIGHT - 1e-9) * (2 + math.ceil(side / TAP_DISTANCE - 1e-9))
    return (area + taps * tap_area) / (side * side)


def check_settings(report, settings):
    report.check(abs(float(settings.get('target_utilization', 0)) - TARGET_UTILIZATION) < 1e-6 and
                 abs(float(settings.get('core_margin', 0)) - CORE_MARGIN) < 1e-6,
                 'settings: starting utilization %s, margin %s um' %
                 (settings.get('target_utilization'), settings.get('core_margin')))
    report.check(settings.get('signal_layers') == SIGNAL_LAYERS,
                 'settings: signal layers %s' % settings.get('signal_layers'))
    report.check(settings.get('reserved_layer') == RESERVED_LAYER and
                 settings.get('reserved_period') == str(RESERVED_PERIOD),
                 'settings: one %s track in %s reserved' % (settings.get('reserved_layer'), settings.get('reserved_period')))
    chains = settings.get('scan_chains', '').split()
    chains = dict(zip(chains[0::2], (int(count) for count in chains[1::2])))
    report.check(chains == SCAN_CHAINS, 'settings: scan chains %s' % chains)
    report.check(float(settings.get('reorder_channel', 0)) >= CHANNEL_MIN,
                 'settings: reorder channel %s um' % settings.get('reorder_channel'))
    report.check(settings.get('pin_layer_side') == 'M4' and settings.get('pin_layer_north') == 'M5',
                 'settings: pin layers %s and %s' % (settings.get('pin_layer_side'), settings.get('pin_layer_north')))


def check_floorplan_stage(report, layout, lef):
    x1, y1, x2, y2 = core_box(layout)
    side = (x2 - x1) / layout.units
    value = start_utilization(layout, lef, side)
    smaller = start_utilization(layout, lef, side - CORE_STEP)
    on_grid = abs(side / CORE_STEP - round(side / CORE_STEP)) < 1e-6
    report.check(on_grid and value <= TARGET_UTILIZATION < smaller,
                 'floorplan: core side %.3f um, starting utilization %.1f%% (%.1f%% one step smaller)' %
                 (side, 100 * value, 100 * smaller))
    die = layout.die
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / layout.units / layout.units
    report.check(die_area <= DIE_AREA_MAX, 'floorplan: die %.3f x %.3f um, %.1f um2' %
                 ((die[2] - die[0]) / layout.units, (die[3] - die[1]) / layout.units, die_area))
    aspect = max(x2 - x1, y2 - y1) / min(x2 - x1, y2 - y1)
    report.check(aspect <= ASPECT_MAX, 'floorplan: core %.1f x %.1f um, aspect %.3f' %
                 ((x2 - x1) / layout.units, (y2 - y1) / layout.units, aspect))


def check_macros(report, layout, lef, settings):
    units = layout.units
    core = core_box(layout)
    halo = float(settings.get('macro_halo', 0)) * units
    reorder = sorted((name for name, component in layout.components.items()
                      if component['master'] == REORDER_MACRO), key=natural_key)
    framebuf = sorted((name for name, component in layout.components.items()
                       if component['master'] == FRAMEBUF_MACRO), key=natural_key)
    report.check(len(reorder) == 8 and len(framebuf) == 2,
                 'macros: %d reorder and %d frame buffer macros' % (len(reorder), len(framebuf)))
    if len(reorder) != 8 or len(framebuf) != 2:
        return []
    boxes = {}
    for name in reorder + framebuf:
        component = layout.components[name]
        boxes[name] = component_box(component, lef.macros[component['master']], units)

    # The row may stand up to 50 nm above the core edge, which puts the flipped macros' pins on the M4 tracks.
    bottoms = {round(boxes[name][1], 4) for name in reorder}
    report.check(len(bottoms) == 1 and 0 <= min(bottoms) - core[1] <= 0.05 * units,
                 'macros: reorder row flush with the south core edge')
    top = max(boxes[name][3] for name in reorder)
    for stream in range(4):
        west, east = reorder[2 * stream], reorder[2 * stream + 1]
        west_sides = pin_sides_of_macro(lef.macros[REORDER_MACRO], layout.components[west]['orient'])
        east_sides = pin_sides_of_macro(lef.macros[REORDER_MACRO], layout.components[east]['orient'])
        channel = (boxes[east][0] - boxes[west][2]) / units
        upright = all(read_pins_on_top(lef.macros[REORDER_MACRO], layout.components[name]['orient'])
                      for name in (west, east))
        report.check(west_sides == {'east'} and east_sides == {'west'} and channel >= CHANNEL_MIN and upright,
                     'macros: stream %d pair %s %s faces across a %.2f um channel, read pins on top' %
                     (stream, layout.components[west]['orient'], layout.components[east]['orient'], channel))
    for name in framebuf:
        sides = pin_sides_of_macro(lef.macros[FRAMEBUF_MACRO], layout.components[name]['orient'])
        box = boxes[name]
        report.check(sides == {'west'} and box[1] >= top and (core[2] - box[2]) / units <= 30.0,
                     'macros: frame buffer %s at the east edge above the row, pins facing west' % name)
    names = list(boxes)
    overlaps = []
    outside = []
    for index, first in enumerate(names):
        a = boxes[first]
        if not (core[0] <= a[0] and core[1] <= a[1] and a[2] <= core[2] and a[3] <= core[3]):
            outside.append(first)
        for second in names[index + 1:]:
            b = boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append(first + ' ' + second)
    report.check(not overlaps and not outside, 'macros: inside the core, no overlap%s' %
                 ''.join(', overlap: ' + pair for pair in overlaps) + ''.join(', outside: ' + name for name in outside))
    return [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()], top


def check_keepouts(report, layout, lef, halos):
    units = layout.units
    hard = [rect for kind, layer, rect, soft, density in layout.blockages
            if kind == 'PLACEMENT' and not soft and density is None]
    inside_halo = 0
    inside_blockage = 0
    for name, component in layout.components.items():
        macro = lef.macros.get(component['master'])
        if macro is None or component['x'] is None or (macro['cls'] or '').startswith('BLOCK'):
            continue
        if (macro['cls'] or '').startswith(('CORE WELLTAP', 'ENDCAP')):
            continue
        x1, y1, x2, y2 = component_box(component, macro, units)
        for hx1, hy1, hx2, hy2 in halos:
            if x1 < hx2 and hx1 < x2 and y1 < hy2 and hy1 < y2:
                inside_halo += 1
                break
        for bx1, by1, bx2, by2 in hard:
            if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                inside_blockage += 1
                break
    report.check(inside_halo == 0, 'keep-outs: %d cells inside a macro halo' % inside_halo)
    report.check(len(hard) >= 4 and inside_blockage == 0,
                 'keep-outs: %d hard placement blockages, %d cells inside them' % (len(hard), inside_blockage))


def check_pins(report, layout, row_top):
    units = layout.units
    die = layout.die
    wrong = []
    centers = {}
    for name, pin in layout.pins.items():
        side, layer = pin_side(name)
        if not pin['shapes']:
            wrong.append(name + ' unplaced')
            continue
        layers = {shape[0] for shape in pin['shapes']}
        x1 = min(shape[1][0] for shape in pin['shapes'])
        y1 = min(shape[1][1] for shape in pin['shapes'])
        x2 = max(shape[1][2] for shape in pin['shapes'])
        y2 = max(shape[1][3] for shape in pin['shapes'])
        centers[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
        if layers != {layer}:
            wrong.append('%s on %s' % (name, ','.join(sorted(layers))))
        elif side == 'west' and (x1 > die[0] or y1 < row_top):
            wrong.append(name + ' off the west edge above the row')
        elif side == 'east' and (x2 < die[2] or y1 < row_top):
            wrong.append(name + ' off the east edge above the row')
        elif side == 'north' and y2 < die[3]:
            wrong.append(name + ' off the north edge')
    report.check(not wrong, 'pins: %d ports on their edge and layer%s' %
                 (len(layout.pins) - len(wrong), (', wrong: ' + ' '.join(wrong[:8])) if wrong else ''))

    spread = []
    for lane in range(4):
        for kind, clock in (('rx', 'rx_fclk%d' % lane), ('tx', 'tx_fclk%d' % lane)):
            members = [name for name in centers if re.match(r'^%s_(d%d\[|frm%d$)' % (kind, lane, lane), name)]
            far = max(abs(centers[name][1] - centers[clock][1]) for name in members) / units
            if len(members) != 5 or far > LANE_GROUP_SPAN:
                spread.append('%s lane %d (%d pins, %.2f um)' % (kind, lane, len(members), far))
    report.check(not spread, 'pins: each lane group within %.1f um of its clock pin%s' %
                 (LANE_GROUP_SPAN, (', not: ' + ' '.join(spread)) if spread else ''))
    order = all(centers['%s_fclk%d' % (kind, lane)][1] > centers['%s_fclk%d' % (kind, lane + 1)][1]
                for kind in ('rx', 'tx') for lane in range(3))
    report.check(order, 'pins: lane 0 northmost, lanes in order')
    return centers


def read_pin_order(path):
    order = {}
    edge = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r'^set pin_order\((\w+)\) \{$', line)
            if match:
                edge = match.group(1)
                order[edge] = []
            elif line == '}':
                edge = None
            elif edge and re.match(r'^\{\S+\}$', line):
                order[edge].append(line[1:-1])
            elif line and not line.startswith('#'):
                sys.exit('%s: cannot read line: %s' % (path, line))
    if not order.get('west') or not order.get('east') or not order.get('north'):
        sys.exit('%s: no pin order for every edge' % path)
    return order


def check_pin_order(report, centers, order):
    for edge, names in sorted(order.items()):
        axis = 1 if edge in ('west', 'east') else 0
        found = sorted((name for name in centers if pin_side(name)[0] == edge), key=lambda name: centers[name][axis])
        report.check(found == names, 'pins: %d on the %s edge in the order of %d listed%s' %
                     (len(found), edge, len(names), '' if found == names else ', first difference at %s' %
                      next((a for a, b in zip(found, names) if a != b), 'the end')))


def check_chains(report, layout, lef):
    """Trace every chain from scan_in to scan_out through SI and QN and find each flop's clock port."""
    units = layout.units
    pins_of = {}
    net_of = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
        pins_of[net] = connections

    def direction(component, pin):
        if component == 'PIN':
            return 'PORT'
        macro = lef.macros.get(layout.components[component]['master'])
        return macro['pins'][pin]['direction'] if macro and pin in macro['pins'] else None

    def clock_port(component):
        seen = set()
        net = net_of.get((component, 'CLK'))
        while net is not None and net not in seen:
            seen.add(net)
            driver = None
            for other, pin in pins_of.get(net, []):
                if other == 'PIN':
                    return pin
                if direction(other, pin) == 'OUTPUT':
                    driver = other
            if driver is None:
                return None
            master = layout.components[driver]['master']
            pin = 'CLK' if master.startswith('ICG') else 'A'
            net = net_of.get((driver, pin))
        return None

    # Cells with one signal input and one output, through which a chain may pass.
    repeater_output = {}
    for name, component in layout.components.items():
        macro = lef.macros.get(component['master'])
        if not macro or not component['master'].startswith(('BUF', 'INV', 'HB', 'CKINV', 'CKBUF')):
            continue
        signals = {pin: data['direction'] for pin, data in macro['pins'].items() if data['use'] not in ('POWER', 'GROUND')}
        outputs = [pin for pin, kind in signals.items() if kind == 'OUTPUT']
        if len(signals) == 2 and len(outputs) == 1:
            repeater_output[name] = outputs[0]

    # Repair may put buffers or inverters between a flop and the next scan input.
    def next_hop(net, scan_out):
        frontier = [net]
        seen = set()
        for depth in range(8):
            loads = []
            ends = False
            following = []
            for current in frontier:
                if current is None or current in seen:
                    continue
                seen.add(current)
                for component, pin in pins_of.get(current, []):
                    if pin == 'SI':
                        loads.append(component)
                    elif component == 'PIN' and pin == scan_out:
                        ends = True
                    elif component in repeater_output and pin != repeater_output[component]:
                        following.append(net_of.get((component, repeater_output[component])))
            if loads or ends:
                return loads, ends
            frontier = following
        return [], False

    scan_flops = {name for name, component in layout.components.items() if component['master'].startswith('SDFH')}
    chained = {}
    counts = {}
    problems = []
    index = 0
    while 'scan_in[%d]' % index in layout.pins:
        net = layout.pins['scan_in[%d]' % index]['net']
        members = []
        while True:
            loads, ends = next_hop(net, 'scan_out[%d]' % index)
            if ends and not loads:
                break
            if len(loads) != 1:
                problems.append('chain %d breaks after %d flops' % (index, len(members)))
                break
            flop = loads[0]
            if flop in chained:
                problems.append('chain %d reaches %s twice' % (index, flop))
                break
            chained[flop] = index
            members.append(flop)
            net = net_of.get((flop, 'QN'))
        clocks = {clock_port(flop) for flop in members}
        if len(clocks) != 1:
            problems.append('chain %d spans clocks %s' % (index, ','.join(sorted(str(clock) for clock in clocks))))
        elif members:
            clock = clocks.pop()
            counts[clock] = counts.get(clock, 0) + 1
            if SYNCHRONISER_FIRST_STAGE.search(members[-1]):
                problems.append('chain %d ends on the synchroniser stage %s' % (index, members[-1]))
            print('     chain %d: %s, %d flops' % (index, clock, len(members)))
        index += 1
    report.check(index == sum(SCAN_CHAINS.values()), 'scan: %d chains between scan_in and scan_out' % index)
    report.check(counts == SCAN_CHAINS, 'scan: chains by clock %s' % counts)
    report.check(not problems, 'scan: chains whole, one clock each, none ends on a synchroniser%s' %
                 ((', ' + '; '.join(problems[:6])) if problems else ''))
    missing = scan_flops - set(chained)
    report.check(not missing, 'scan: %d scan flops, %d on no chain' % (len(scan_flops), len(missing)))


def check_layers(report, layout, lef):
    top = int(SIGNAL_LAYERS.split('-M')[1])
    high = [net for net, layer, segment, width in layout.net_wires if layer.startswith('M') and int(layer[1:]) > top]
    high_pins = [name for name, pin in layout.pins.items() if pin['use'] not in ('POWER', 'GROUND')
                 and any(int(shape[0][1:]) > top for shape in pin['shapes'] if shape[0].startswith('M'))]
    report.check(not high and not high_pins, 'layers: no signal wire or pin above M%d (%d wires, %d pins)' %
                 (top, len(high), len(high_pins)))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='placed layout with the chains stitched')
    parser.add_argument('--floorplan', required=True, help='layout of the floorplan stage')
    parser.add_argument('--settings', required=True)
    parser.add_argument('--pin-order', required=True, help='pins along each edge, as the floorplan reads them')
    parser.add_argument('--lef', action='append', required=True)
    args = parser.parse_args()

    lef = defread.Lef()
    for path in args.lef:
        lef.read(path)
    report = Report()
    settings = read_settings(args.settings)
    check_settings(report, settings)
    check_floorplan_stage(report, defread.read_def(args.floorplan, lef), lef)

    layout = defread.read_def(args.def_file, lef)
    value = utilization(layout, lef)
    report.check(value <= PLACED_UTILIZATION_MAX, 'placed: utilization %.1f%%' % (100 * value))
    result = check_macros(report, layout, lef, settings)
    if result:
        halos, row_top = result
        check_keepouts(report, layout, lef, halos)
        centers = check_pins(report, layout, row_top)
        check_pin_order(report, centers, read_pin_order(args.pin_order))
    check_chains(report, layout, lef)
    check_layers(report, layout, lef)
    if report.failures:
        print('FAIL: %d checks failed' % report.failures)
        return 1
    print('PASS: floorplan and scan targets met')
    return 0


if __name__ == '__main__':
    sys.exit(main())
