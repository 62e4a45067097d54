#!/usr/bin/env python3
"""Open the chip's reserved tracks in a LEF abstract whose obstructions cover whole layers."""

import argparse
import re
import sys

import defread


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^set\s+(\w+)\s+(\S+)', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_tracks(path, layer, axis):
    """Origin, count and step of a layer's tracks from the head of a DEF, in database units, and the units."""
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ['UNITS']:
                units = float(words[3])
            elif words[:2] == ['TRACKS', axis] and words[-2] == layer:
                return float(words[2]) / units, int(words[4]), float(words[6]) / units
            elif words[:1] == ['COMPONENTS']:
                break
    raise SystemExit('%s has no %s tracks on %s' % (path, axis, layer))


def number(value):
    return ('%.4f' % value).rstrip('0').rstrip('.')


def cut(rect, channels, vertical):
    """Pieces of a rectangle left between channels that run along the layer's direction."""
    low, high = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
    pieces = []
    start = low
    for channel_low, channel_high in channels:
        if channel_high <= start or channel_low >= high:
            continue
        if channel_low > start:
            pieces.append((start, channel_low))
        start = max(start, channel_high)
    if start < high:
        pieces.append((start, high))
    if vertical:
        return [(piece_low, rect[1], piece_high, rect[3]) for piece_low, piece_high in pieces]
    return [(rect[0], piece_low, rect[2], piece_high) for piece_low, piece_high in pieces]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('abstract', help='LEF abstract with whole-layer obstructions')
    parser.add_argument('output')
    parser.add_argument('--def', dest='def_file', required=True, help='routed layout, for the track grid')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--settings', required=True, help='flow settings with reserved_layer and reserved_period')
    parser.add_argument('--pins-only', action='append', default=[],
                        help='layer whose only metal is the pins, so it gets no obstruction')
    parser.add_argument('--mark', help='first line of the written file, in place of the writer\'s own')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layer_name = settings['reserved_layer']
    period = int(settings['reserved_period'])
    layer = defread.Lef().read(args.tech_lef).layers[layer_name]
    vertical = layer['direction'] == 'VERTICAL'

    # A reserved track is free when the nearest obstruction keeps a wire's spacing from a wire on it.
    origin, count, step = read_tracks(args.def_file, layer_name, 'X' if vertical else 'Y')
    keep_out = layer['width'] / 2 + layer['spacing']
    channels = [(origin + index * step - keep_out, origin + index * step + keep_out)
                for index in range(0, count, period)]

    lines = []
    current = None
    in_obstruction = False
    cut_count = 0
    with open(args.abstract) as handle:
        for line in handle:
            words = line.replace(';', ' ').split()
            if line.startswith('#') and not lines:
                continue
            if words[:1] == ['OBS']:
                in_obstruction = True
            elif in_obstruction and words == ['END']:
                in_obstruction = False
            elif in_obstruction and words[:1] == ['LAYER']:
                current = words[1]
                if current in args.pins_only:
                    continue
            elif in_obstruction and words[:1] == ['RECT']:
                if current in args.pins_only:
                    continue
                if current == layer_name:
                    indent = line[:len(line) - len(line.lstrip())]
                    rect = tuple(float(value) for value in words[1:5])
                    for piece in cut(rect, channels, vertical):
                        lines.append('%sRECT  %s ;\n' % (indent, ' '.join(number(value) for value in piece)))
                    cut_count += 1
                    continue
            lines.append(line)

    if cut_count == 0:
        print('%s has no obstruction on %s to cut' % (args.abstract, layer_name))
        return 1
    with open(args.output, 'w') as handle:
        if args.mark:
            handle.write('# %s\n' % args.mark)
        handle.writelines(lines)
    print('%s: %d channels cut into %d %s obstructions, no obstruction on %s' %
          (args.output, len(channels), cut_count, layer_name, ' '.join(args.pins_only) or 'no layer'))
    return 0


if __name__ == '__main__':
    sys.exit(main())
