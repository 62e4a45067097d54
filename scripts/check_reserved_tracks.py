#!/usr/bin/env python3
"""Fail if any shape of a layout lies on a track that the chip reserves for its own feedthrough."""

import argparse
import bisect
import sys

import defread


def wire_rect(segment, width):
    """Rectangle of a path segment, extended by half its width at both ends."""
    (x1, y1), (x2, y2) = segment
    half = width / 2
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True, help='technology LEF first, then cell and macro LEFs')
    parser.add_argument('--layer', default='M7')
    parser.add_argument('--period', type=int, default=3, help='one track in this many is reserved')
    parser.add_argument('--phase', type=int, default=0, help='index of the first reserved track')
    parser.add_argument('--no-blockage-check', action='store_true',
                        help='do not require a routing obstruction on each reserved track')
    parser.add_argument('--max-report', type=int, default=20)
    args = parser.parse_args()

    lef = defread.Lef()
    for path in args.lef:
        lef.read(path)
    layout = defread.read_def(args.def_file, lef)
    units = layout.units
    layer = lef.layers[args.layer]
    half_width = layer['width'] * units / 2
    keep_out = half_width + layer['spacing'] * units

    if (args.layer, 'X') not in layout.tracks:
        print('FAIL: the DEF has no vertical tracks on %s' % args.layer)
        return 1
    origin, count, step = layout.tracks[(args.layer, 'X')]
    reserved = [origin + index * step for index in range(args.phase, count, args.period)]
    if not reserved:
        print('FAIL: no reserved tracks on %s' % args.layer)
        return 1

    # Every shape on the layer, with where it comes from.
    shapes = []
    for net, layer_name, segment, width in layout.net_wires:
        if layer_name == args.layer:
            shapes.append(('wire of ' + net, wire_rect(segment, width or layer['width'] * units)))
    for net, layer_name, segment, width in layout.special_shapes:
        if layer_name == args.layer:
            shapes.append(('special wire of ' + net, wire_rect(segment, width or layer['width'] * units)))
    for net, layer_name, rect in layout.net_rects:
        if layer_name == args.layer:
            shapes.append(('patch of ' + net, rect))
    for kind, vias in (('via', layout.net_vias), ('special via', layout.special_vias)):
        for net, via, x, y in vias:
            if via in layout.vias:
                via_shapes = layout.vias[via]
            else:
                via_shapes = [(name, tuple(value * units for value in rect)) for name, rect in lef.vias.get(via, [])]
            for layer_name, (x1, y1, x2, y2) in via_shapes:
                if layer_name == args.layer:
                    shapes.append(('%s %s of %s' % (kind, via, net), (x + x1, y + y1, x + x2, y + y2)))
    for name, pin in layout.pins.items():
        for layer_name, rect in pin['shapes']:
            if layer_name == args.layer:
                shapes.append(('pin ' + name, rect))
    for name, component in layout.components.items():
        macro = lef.macros.get(component['master'])
        if macro is None or component['x'] is None:
            continue
        width, height = macro['size']
        geometry = [shape for pin in macro['pins'].values() for shape in pin['shapes']] + macro['obs']
        for layer_name, rect in geometry:
            if layer_name == args.layer:
                x1, y1, x2, y2 = defread.transform(rect, component['orient'], width, height)
                shapes.append(('cell %s (%s)' % (name, component['master']),
                               (component['x'] + x1 * units, component['y'] + y1 * units,
                                component['x'] + x2 * units, component['y'] + y2 * units)))

    # A shape fails when it comes closer to a reserved track than a wire on that track would allow.
    reserved_sorted = sorted(reserved)
    failures = []
    for source, (x1, y1, x2, y2) in shapes:
        low = x1 - keep_out
        high = x2 + keep_out
        first = bisect.bisect_left(reserved_sorted, low)
        for track in reserved_sorted[first:]:
            if track >= high:
                break
            if low < track < high:
                failures.append((track, source, (x1, y1, x2, y2)))

    # Each reserved track carries a routing obstruction over the whole die, so that the router leaves it free.
    unblocked = []
    if not args.no_blockage_check:
        die_y1, die_y2 = layout.die[1], layout.die[3]
        covered = set()
        for kind, layer_name, (x1, y1, x2, y2), soft, density in layout.blockages:
            if kind == 'LAYER' and layer_name == args.layer and y1 <= die_y1 and y2 >= die_y2:
                first = bisect.bisect_left(reserved_sorted, x1)
                for track in reserved_sorted[first:]:
                    if track > x2:
                        break
                    if x1 <= track - half_width and track + half_width <= x2:
                        covered.add(track)
        unblocked = [track for track in reserved_sorted if track not in covered]

    print('%s: %d of %d %s tracks reserved, %d shapes on the layer' %
          (args.def_file, len(reserved), count, args.layer, len(shapes)))
    for track, source, rect in failures[:args.max_report]:
        print('  on reserved track x=%.3f: %s at (%.3f %.3f) (%.3f %.3f)' %
              ((track / units,) + (source,) + tuple(value / units for value in rect)))
    for track in unblocked[:args.max_report]:
        print('  reserved track x=%.3f has no routing obstruction over the die' % (track / units))
    if failures or unblocked:
        print('FAIL: %d shapes on reserved tracks, %d reserved tracks without an obstruction' %
              (len(failures), len(unblocked)))
        return 1
    print('PASS: no shape on a reserved %s track' % args.layer)
    return 0


if __name__ == '__main__':
    sys.exit(main())
