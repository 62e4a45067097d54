#!/usr/bin/env python3

import argparse
import os
import re
import struct
import sys

import layout_compare

FILES = ('final.def', 'final.gds', 'final.odb')
COORDINATE = re.compile(rb'\( (-?\d+) -?\d+ \)')


def middle_record(stream, record_type):
    index = stream.locate(len(stream.data) // 2)
    while index < stream.count and stream.record_type(index) != record_type:
        index += 1
    if index == stream.count:
        sys.exit('no %s record after the middle of %s' % (layout_compare.RECORD_NAMES[record_type], stream.path))
    return index


# CASES
def gds_coordinate(reference):
    stream = layout_compare.Stream(os.path.join(reference, 'final.gds'), 'reference')
    index = middle_record(stream, layout_compare.XY)
    start = stream.offset(index) + 4
    data = bytearray(stream.data)
    x, = struct.unpack_from('>i', data, start)
    struct.pack_into('>i', data, start, x + 1)
    print('%s: x of point 1 from %d to %d' % (stream.where(index), x, x + 1))
    return 'final.gds', data, 'final.gds changed: %s' % stream.where(index)


def gds_record(reference):
    stream = layout_compare.Stream(os.path.join(reference, 'final.gds'), 'reference')
    index = middle_record(stream, layout_compare.XY)
    start, end = stream.offset(index), stream.offset(index + 1)
    print('%s left out (%d bytes)' % (stream.describe(index), end - start))
    return 'final.gds', stream.data[:start] + stream.data[end:], 'final.gds removed: %s' % stream.where(index)


def gds_truncated(reference):
    stream = layout_compare.Stream(os.path.join(reference, 'final.gds'), 'reference')
    index = middle_record(stream, layout_compare.XY)
    cut = stream.offset(index) + 10
    print('stream cut after byte %d, inside %s' % (cut, stream.where(index)))
    return 'final.gds', stream.data[:cut], 'is truncated: %s' % stream.where(index)


def def_line(reference):
    with open(os.path.join(reference, 'final.def'), 'rb') as handle:
        data = handle.read()
    match = COORDINATE.search(data, data.index(b'\n', len(data) // 2) + 1)
    if not match:
        sys.exit('no coordinate after the middle of the DEF')
    start = data.rindex(b'\n', 0, match.start()) + 1
    line = data.count(b'\n', 0, start) + 1
    x = int(match.group(1))
    print('line %d at byte %d: x %d to %d' % (line, start, x, x + 1))
    damaged = data[:match.start(1)] + str(x + 1).encode() + data[match.end(1):]
    return 'final.def', damaged, 'final.def changed: line %d at byte %d' % (line, start)


CASES = {case.__name__: case for case in (gds_coordinate, gds_record, gds_truncated, def_line)}


def main():
    parser = argparse.ArgumentParser(description='Write a damaged copy of a layout folder.')
    parser.add_argument('case', choices=sorted(CASES))
    parser.add_argument('reference', help='layout folder to copy')
    parser.add_argument('copy', help='new folder, with links to the undamaged files')
    args = parser.parse_args()

    damaged, data, expected = CASES[args.case](args.reference)
    os.makedirs(args.copy, exist_ok=True)
    for name in FILES:
        target = os.path.join(args.copy, name)
        if os.path.lexists(target):
            os.remove(target)
        if name == damaged:
            with open(target, 'wb') as handle:
                handle.write(data)
        elif os.path.exists(os.path.join(args.reference, name)):
            os.symlink(os.path.abspath(os.path.join(args.reference, name)), target)
    print('expect %s' % expected)
    return 0


if __name__ == '__main__':
    sys.exit(main())
