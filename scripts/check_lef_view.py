#!/usr/bin/env python3
"""Hold the block's LEF abstract to its routed layout: outline, pins, supply layer and the reserved tracks."""

import argparse
import bisect
import re
import sys

import defread


class LayoutOutline(defread.Def):
    """Die, tracks, vias and pins of a DEF. Wiring is read later, for one layer only."""

    def _parse_components(self):
        pass

    def _parse_blockages(self):
        pass

    def _parse_special_nets(self):
        pass

    def _parse_nets(self):
        pass

    def layer_shapes(self, layer, lef):
        """Every wire, patch and via shape of the nets and supply nets on one layer, in database units."""
        via_shapes = {}
        for name in self.via_names:
            shapes = self.vias.get(name)
            if shapes is None:
                shapes = [(layer_name, tuple(value * self.units for value in rect))
                          for layer_name, rect in lef.vias.get(name, [])]
            on_layer = [rect for layer_name, rect in shapes if layer_name == layer]
            if on_layer:
                via_shapes[name] = on_layer
        marker = re.compile(r'\b(%s)\b' % '|'.join([re.escape(layer)] + [re.escape(name) for name in via_shapes]))

        rule_widths = {}
        for rule in re.finditer(r'-\s+(\S+)(.*?);', self.section('NONDEFAULTRULES'), re.S):
            for layer_name, width in re.findall(r'LAYER\s+(\S+)\s+WIDTH\s+(\d+)', rule.group(2)):
                if layer_name == layer:
                    rule_widths[rule.group(1)] = float(width)

        self.net_wires, self.net_vias, self.net_rects = [], [], []
        self.special_shapes, self.special_vias = [], []
        net_widths = {}
        for section, special in (('SPECIALNETS', True), ('NETS', False)):
            for statement in self.section(section).split(';'):
                if marker.search(statement):
                    words = [word for part in defread.statements(statement + ';') for word in part]
                    if words and words[0] == '-':
                        self._routes(words, special)
                        rule = re.search(r'\+\s*NONDEFAULTRULE\s+(\S+)', statement)
                        if rule and rule.group(1) in rule_widths:
                            net_widths[words[1]] = rule_widths[rule.group(1)]

        default_width = lef.layers[layer]['width'] * self.units
        # Wires of nets reach half their width past their end points, and supply wires end flush.
        shapes = []
        for wires, reach in ((self.net_wires, 1), (self.special_shapes, 0)):
            for net, layer_name, ((x1, y1), (x2, y2)), width in wires:
                if layer_name == layer:
                    half = (width or net_widths.get(net, default_width)) / 2
                    grow = (half * reach, half) if y1 == y2 else (half, half * reach)
                    shapes.append((net, (min(x1, x2) - grow[0], min(y1, y2) - grow[1],
                                         max(x1, x2) + grow[0], max(y1, y2) + grow[1])))
        shapes.extend((net, rect) for net, layer_name, rect in self.net_rects if layer_name == layer)
        for net, via, x, y in self.net_vias + self.special_vias:
            for x1, y1, x2, y2 in via_shapes.get(via, []):
                shapes.append((net, (x + x1, y + y1, x + x2, y + y2)))
        return shapes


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
            match = re.match(r'^set\s+(\w+)\s+(\S+)', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def rounded(rect, scale):
    return tuple(int(round(value * scale)) for value in rect)


# COVERAGE

class RectIndex:
    """Rectangles of one layer, binned by x."""

    def __init__(self, rects, bin_width):
        self.bin_width = bin_width
        self.bins = {}
        for rect in rects:
            for column in range(int(rect[0] // bin_width), int(rect[2] // bin_width) + 1):
                self.bins.setdefault(column, []).append(rect)

    def near(self, rect):
        found = set()
        for column in range(int(rect[0] // self.bin_width), int(rect[2] // self.bin_width) + 1):
            found.update(self.bins.get(column, ()))
        return found


def covered(rect, candidates):
    """True if the union of the candidates covers the whole rectangle."""
    x1, y1, x2, y2 = rect
    clipped = [(max(x1, a), max(y1, b), min(x2, c), min(y2, d)) for a, b, c, d in candidates
               if a < x2 and c > x1 and b < y2 and d > y1]
    xs = sorted({x1, x2} | {value for box in clipped for value in (box[0], box[2])})
    ys = sorted({y1, y2} | {value for box in clipped for value in (box[1], box[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if not any(a <= cx <= c and b <= cy <= d for a, b, c, d in clipped):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('abstract', help='LEF abstract of the block')
    parser.add_argument('--def', dest='def_file', required=True, help='routed layout of the block')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--settings', required=True, help='flow settings with reserved_layer and reserved_period')
    parser.add_argument('--macro', default='sennar_fhp')
    parser.add_argument('--supply-layer', default='M9')
    parser.add_argument('--max-report', type=int, default=10)
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    reserved_layer = settings['reserved_layer']
    reserved_period = int(settings['reserved_period'])

    tech = defread.Lef().read(args.tech_lef)
    abstract = defread.Lef().read(args.abstract)
    with open(args.abstract) as handle:
        abstract_text = handle.read()
    layout = LayoutOutline(args.def_file, tech.vias.keys())
    units = layout.units

    # OUTLINE
    macro = abstract.macros.get(args.macro)
    if macro is None:
        print('FAIL: %s has no macro %s' % (args.abstract, args.macro))
        return 1
    die = layout.die
    origin = re.search(r'^\s*ORIGIN\s+(\S+)\s+(\S+)', abstract_text, re.M)
    offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    report.check(offset == (-die[0] / units, -die[1] / units),
                 'origin: LEF %s, die corner (%.3f %.3f)' % (offset, die[0] / units, die[1] / units))
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    report.check(rounded(macro['size'], units) == rounded(die_size, units),
                 'size: LEF %.3f x %.3f um, DEF die %.3f x %.3f um' % (macro['size'] + die_size))
    report.check(macro['cls'] == 'BLOCK', 'class: %s' % macro['cls'])

    # PINS
    lef_pins = {name: sorted((layer, rounded(rect, units)) for layer, rect in pin['shapes'])
                for name, pin in macro['pins'].items()}
    def_pins = {name: sorted((layer, rounded(rect, 1)) for layer, rect in pin['shapes'])
                for name, pin in layout.pins.items()}
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    moved = sorted(name for name in set(def_pins) & set(lef_pins) if def_pins[name] != lef_pins[name])
    for name in moved[:args.max_report]:
        print('  pin %s: LEF %s, DEF %s' % (name, lef_pins[name][:2], def_pins[name][:2]))
    report.check(not missing and not extra and not moved,
                 'pins: %d in the DEF, %d in the LEF, %d missing, %d extra, %d with other shapes' %
                 (len(def_pins), len(lef_pins), len(missing), len(extra), len(moved)))
    for name in (missing + extra)[:args.max_report]:
        print('  pin %s is only in the %s' % (name, 'DEF' if name in missing else 'LEF'))

    # SUPPLY PINS
    supply = {name: pin for name, pin in macro['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    uses = sorted({pin['use'] for pin in supply.values()})
    layers = sorted({layer for pin in supply.values() for layer, rect in pin['shapes']})
    shapes = sum(len(pin['shapes']) for pin in supply.values())
    report.check(uses == ['GROUND', 'POWER'] and layers == [args.supply_layer],
                 'supply pins: %s (%s), %d shapes on %s' % (' '.join(sorted(supply)), ' '.join(uses), shapes,
                                                           ' '.join(layers) or 'no layer'))

    # RESERVED TRACKS
    axis = 'X' if tech.layers[reserved_layer]['direction'] == 'VERTICAL' else 'Y'
    if (reserved_layer, axis) not in layout.tracks:
        print('FAIL: the DEF has no %s tracks on %s' % (axis, reserved_layer))
        return 1
    track_origin, count, step = layout.tracks[(reserved_layer, axis)]
    reserved = [track_origin + index * step for index in range(0, count, reserved_period)]
    layer = tech.layers[reserved_layer]
    keep_out = (layer['width'] / 2 + layer['spacing']) * units
    low_side, high_side = (0, 2) if axis == 'X' else (1, 3)
    blocked = []
    obstructions = [rounded(rect, units) for name, rect in macro['obs'] if name == reserved_layer]
    for rect in obstructions:
        low, high = rect[low_side] - keep_out, rect[high_side] + keep_out
        for track in reserved[bisect.bisect_right(reserved, low):]:
            if track >= high:
                break
            blocked.append((track, rect))
    for track, rect in blocked[:args.max_report]:
        print('  reserved track %s=%.3f under obstruction (%.3f %.3f) (%.3f %.3f)' %
              ((axis.lower(), track / units) + tuple(value / units for value in rect)))
    report.check(not blocked, '%s: %d reserved tracks of %d, one in %d from %.3f um, %d obstructions, '
                 '%d on a reserved track' % (reserved_layer, len(reserved), count, reserved_period,
                                             track_origin / units, len(obstructions), len(blocked)))

    # COVER
    # Every layer up to the supply layer must keep the chip's router off the block's metal, by one obstruction
    # over the die or by obstructions and pins over each shape that the layout's nets and supply nets draw.
    die_box = rounded(die, 1)
    for level in range(1, int(args.supply_layer[1:]) + 1):
        name = 'M%d' % level
        rects = [rounded(rect, units) for layer_name, rect in macro['obs'] if layer_name == name]
        rects += [rounded(rect, units) for pin in macro['pins'].values()
                  for layer_name, rect in pin['shapes'] if layer_name == name]
        if any(a <= die_box[0] and b <= die_box[1] and c >= die_box[2] and d >= die_box[3] for a, b, c, d in rects):
            report.check(True, '%s: one obstruction over the die' % name)
            continue
        metal = layout.layer_shapes(name, tech)
        index = RectIndex(rects, 1000.0)
        open_metal = [(net, rect) for net, rect in metal if not covered(rect, index.near(rect))]
        for net, rect in open_metal[:args.max_report]:
            print('  %s metal of %s at (%.3f %.3f) (%.3f %.3f) is not obstructed' %
                  ((name, net) + tuple(value / units for value in rect)))
        report.check(metal and not open_metal, '%s: %d obstructions and pin shapes, %d metal shapes of the layout, '
                     '%d of them uncovered' % (name, len(rects), len(metal), len(open_metal)))

    if report.failures:
        print('FAIL: %d LEF checks of %s failed' % (report.failures, args.abstract))
        return 1
    print('PASS: %s matches %s' % (args.abstract, args.def_file))
    return 0


if __name__ == '__main__':
    sys.exit(main())
