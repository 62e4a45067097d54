#!/usr/bin/env python3

import argparse
import array
import bisect
import hashlib
import re
import struct
import sys
import traceback

RECORD_NAMES = (
    'HEADER', 'BGNLIB', 'LIBNAME', 'UNITS', 'ENDLIB', 'BGNSTR', 'STRNAME', 'ENDSTR',
    'BOUNDARY', 'PATH', 'SREF', 'AREF', 'TEXT', 'LAYER', 'DATATYPE', 'WIDTH',
    'XY', 'ENDEL', 'SNAME', 'COLROW', 'TEXTNODE', 'NODE', 'TEXTTYPE', 'PRESENTATION',
    'SPACING', 'STRING', 'STRANS', 'MAG', 'ANGLE', 'UINTEGER', 'USTRING', 'REFLIBS',
    'FONTS', 'PATHTYPE', 'GENERATIONS', 'ATTRTABLE', 'STYPTABLE', 'STRTYPE', 'ELFLAGS', 'ELKEY',
    'LINKTYPE', 'LINKKEYS', 'NODETYPE', 'PROPATTR', 'PROPVALUE', 'BOX', 'BOXTYPE', 'PLEX',
    'BGNEXTN', 'ENDEXTN', 'TAPENUM', 'TAPECODE', 'STRCLASS', 'RESERVED', 'FORMAT', 'MASK',
    'ENDMASKS', 'LIBDIRSIZE', 'SRFNAME', 'LIBSECUR')
HEADER, ENDLIB, BGNSTR, STRNAME, XY = 0x00, 0x04, 0x05, 0x06, 0x10

# A BGNLIB or BGNSTR record of 28 bytes holds two dates of six 2-byte integers each.
DATE_HEADERS = (bytes.fromhex('001c0102'), bytes.fromhex('001c0502'))
DATE_BYTES = 24

WINDOW = 64                         # items searched either side for a resync
SYNC = 16                           # equal keys that make a resync
NAMED = 10                          # differences printed per kind
LIMIT = 1000                        # failing differences before a file is given up
BLOCK = 1 << 20


class Unreadable(Exception):
    pass


def read_bytes(path, role):
    try:
        with open(path, 'rb') as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable('cannot read the %s %s: %s' % (role, path, error.strerror))


def first_difference(left, left_start, right, right_start, span):
    done = 0
    while done < span:
        size = min(BLOCK, span - done)
        low, high = left_start + done, right_start + done
        if left[low:low + size] != right[high:high + size]:
            lower, upper = 0, size
            while upper - lower > 64:
                middle = (lower + upper) // 2
                if left[low + lower:low + middle] == right[high + lower:high + middle]:
                    lower = middle
                else:
                    upper = middle
            for step in range(lower, upper):
                if left[low + step] != right[high + step]:
                    return done + step
        done += size
    return span


def short(text, width=100):
    return text if len(text) <= width else text[:width - 3] + '...'


# SEQUENCES
class Sequence:
    unit = 'item'

    def start(self, index):
        return self.end if index >= self.count else self.offset(index)

    def item(self, index):
        return self.data[self.start(index):self.start(index + 1)]

    def locate(self, position):
        if position >= self.end:
            return self.count
        return bisect.bisect_right(self.starts, self.position_key(position)) - 1

    def place(self, index):
        if index >= self.count:
            return 'the end at byte %d' % self.end
        return '%s %d at byte %d' % (self.unit, self.number(index), self.offset(index))

    def describe(self, index):
        text = self.value_text(index)
        return '%s with %s' % (self.where(index), text) if text else self.where(index)

    def span(self, index, size):
        if size == 1:
            return self.describe(index)
        return '%ss %d to %d from byte %d (%s)' % (
            self.unit, self.number(index), self.number(index + size - 1), self.offset(index),
            short(' '.join(self.label(index + step) for step in range(size))))

    def allowed(self, other, index, other_index):
        return False


class Stream(Sequence):
    unit = 'record'

    def __init__(self, path, role):
        self.path = path
        self.data = read_bytes(path, role)
        self.walk(role)
        self.dates = self.date_records()

    def walk(self, role):
        data = self.data
        words = array.array('H')
        words.frombytes(data[:len(data) & ~1])
        if sys.byteorder == 'little':
            words.byteswap()

        # Starts are kept in 2-byte words, because every record length is even.
        starts = array.array('Q')
        add = starts.append
        size = len(words)
        word = 0
        while word < size:
            length = words[word]
            if length < 4 or length & 1:
                break
            add(word)
            word += length >> 1
        del words

        if not starts:
            raise Unreadable('the %s %s holds no GDSII record' % (role, self.path))
        self.starts = starts
        self.count = len(starts)
        last = self.count - 1
        if self.record_type(0) != HEADER:
            raise Unreadable('the %s %s is not a GDSII stream: it begins with %s' % (role, self.path, self.label(0)))
        if 2 * word > len(data):
            raise Unreadable('the %s %s is truncated: %s is %d bytes long and the file ends after %d bytes' % (
                role, self.path, self.where(last), self.length(last), len(data)))
        self.end = min(2 * word, len(data))
        if data[self.end:].strip(b'\0'):
            raise Unreadable('the %s %s is unreadable: record length %d at byte %d' % (
                role, self.path, word_at(data, self.end), self.end))
        if self.record_type(last) != ENDLIB:
            endlib = next((index for index in range(last) if self.record_type(index) == ENDLIB), None)
            if endlib is not None:
                raise Unreadable('the %s %s has records after %s' % (role, self.path, self.where(endlib)))
            raise Unreadable('the %s %s is truncated: the stream ends with %s, not ENDLIB' % (
                role, self.path, self.where(last)))

    def date_records(self):
        found = []
        for header in DATE_HEADERS:
            position = self.data.find(header)
            while 0 <= position < self.end:
                if position % 2 == 0 and self.offset(self.locate(position)) == position:
                    found.append(self.locate(position))
                position = self.data.find(header, position + 1)
        return sorted(found)

    def offset(self, index):
        return self.starts[index] << 1

    def position_key(self, position):
        return position >> 1

    def number(self, index):
        return index

    def length(self, index):
        start = self.offset(index)
        return self.data[start] << 8 | self.data[start + 1]

    def record_type(self, index):
        start = self.offset(index) + 2
        return self.data[start] if start < len(self.data) else None

    def label(self, index):
        kind = self.record_type(index)
        if kind is None:
            return 'cut header'
        return RECORD_NAMES[kind] if kind < len(RECORD_NAMES) else 'type 0x%02x' % kind

    def where(self, index):
        if index >= self.count:
            return self.place(index)
        return 'record %d %s at byte %d' % (index, self.label(index), self.offset(index))

    def key(self, index):
        start = self.offset(index)
        return self.data[start:start + 4]

    def values(self, index):
        start = self.offset(index)
        return decode(self.data[start + 3], self.data[start + 4:start + self.length(index)])

    def value_text(self, index, count=6):
        values = self.values(index)
        text = ' '.join(values[:count])
        if len(values) > count:
            text += ' ... (%d values)' % len(values)
        return text

    def zeroed_sha256(self):
        digest = hashlib.sha256()
        view = memoryview(self.data)
        previous = 0
        for index in self.dates:
            start = self.offset(index) + 4
            digest.update(view[previous:start])
            digest.update(bytes(DATE_BYTES))
            previous = start + DATE_BYTES
        digest.update(view[previous:])
        return digest.hexdigest()

    # DIFFERENCES
    allowance = 'date'

    def allowed(self, other, index, other_index):
        if index >= self.count or other_index >= other.count:
            return False
        return self.key(index) in DATE_HEADERS and self.key(index) == other.key(other_index)

    def date_text(self, other, index, other_index):
        text = '%s in the reference, %s in the candidate' % (self.stamps(index), other.stamps(other_index))
        if self.record_type(index) == BGNSTR and index + 1 < self.count and self.record_type(index + 1) == STRNAME:
            text = 'structure %s, %s' % (self.value_text(index + 1), text)
        return text

    def stamps(self, index):
        start = self.offset(index) + 4
        numbers = struct.unpack('>12h', self.data[start:start + DATE_BYTES])
        return 'modified %s, accessed %s' % tuple(
            '%04d-%02d-%02d %02d:%02d:%02d' % numbers[first:first + 6] for first in (0, 6))

    def replacement(self, other, index, other_index):
        if self.key(index) == other.key(other_index):
            return 'changed', self.change(other, index, other_index)
        if self.record_type(index) == other.record_type(other_index):
            kind = 'length' if self.length(index) != other.length(other_index) else 'data type'
            return kind, '%d bytes of data type %d in the reference, %d bytes of data type %d in the candidate' % (
                self.length(index), self.data[self.offset(index) + 3],
                other.length(other_index), other.data[other.offset(other_index) + 3])
        return 'type', '%s (%s) in the reference, %s (%s) in the candidate' % (
            self.label(index), self.value_text(index), other.label(other_index), other.value_text(other_index))

    def change(self, other, index, other_index):
        mine, theirs = self.values(index), other.values(other_index)
        positions = [step for step in range(len(mine)) if mine[step] != theirs[step]]
        if not positions:
            return 'data %s in the reference, %s in the candidate' % (
                self.item(index)[4:].hex(), other.item(other_index)[4:].hex())
        step = positions[0]
        if self.record_type(index) == XY:
            name = '%s of point %d' % ('xy'[step % 2], step // 2 + 1)
        elif len(mine) == 1:
            name = 'the value'
        else:
            name = 'value %d' % (step + 1)
        text = '%s is %s in the reference, %s in the candidate' % (name, mine[step], theirs[step])
        if len(positions) > 1:
            text += ' (%d of %d values differ)' % (len(positions), len(mine))
        return text


def word_at(data, position):
    return data[position] << 8 | data[position + 1] if position + 1 < len(data) else data[position]


def decode(data_type, data):
    try:
        if data_type == 0:
            return []
        if data_type == 1:
            return ['0x%04x' % value for value in struct.unpack('>%dH' % (len(data) // 2), data)]
        if data_type == 2:
            return [str(value) for value in struct.unpack('>%dh' % (len(data) // 2), data)]
        if data_type == 3:
            return [str(value) for value in struct.unpack('>%di' % (len(data) // 4), data)]
        if data_type in (4, 5):
            size = 4 if data_type == 4 else 8
            return ['%.15g' % real(data[first:first + size]) for first in range(0, len(data), size)]
        if data_type == 6:
            return ['"%s"' % short(data.rstrip(b'\0').decode('latin-1'), 60)]
    except struct.error:
        pass
    return [data.hex()]


def real(data):
    # GDSII reals are excess-64 base-16, not IEEE.
    number = int.from_bytes(data, 'big')
    bits = 8 * len(data)
    mantissa = number & ((1 << (bits - 8)) - 1)
    exponent = (number >> (bits - 8)) & 0x7f
    value = mantissa / float(1 << (bits - 8)) * 16.0 ** (exponent - 64)
    return -value if number >> (bits - 1) else value


class Lines(Sequence):
    unit = 'line'

    def __init__(self, data):
        self.data = data
        self.end = len(data)
        self.starts = array.array('Q', [0])
        self.starts.extend(match.end() for match in re.finditer(b'\n', data))
        if self.starts[-1] == self.end:
            self.starts.pop()
        self.count = len(self.starts)

    def offset(self, index):
        return self.starts[index]

    def position_key(self, position):
        return position

    def number(self, index):
        return index + 1

    def label(self, index):
        return 'line'

    def where(self, index):
        return self.place(index)

    def key(self, index):
        return self.item(index)

    def text(self, index):
        line = self.item(index)
        text = '"%s"' % short(line.rstrip(b'\r\n').decode('latin-1'))
        return text if line.endswith(b'\n') else text + ' without a newline'

    def value_text(self, index):
        return self.text(index)

    def span(self, index, size):
        if size == 1:
            return self.describe(index)
        return 'lines %d to %d from byte %d' % (self.number(index), self.number(index + size - 1), self.offset(index))

    def replacement(self, other, index, other_index):
        return 'changed', '%s in the reference, %s in the candidate' % (self.text(index), other.text(other_index))


# COMPARISON
class Differences:
    def __init__(self, name):
        self.name = name
        self.counts = {}
        self.events = {}
        self.allowed = set()

    def add(self, kind, text, number=1, allowed=False):
        self.counts[kind] = self.counts.get(kind, 0) + number
        self.events[kind] = self.events.get(kind, 0) + 1
        if allowed:
            self.allowed.add(kind)
        if self.events[kind] <= NAMED:
            print('  %s %s: %s' % (self.name, kind, text))

    def close(self):
        for kind, events in self.events.items():
            if events > NAMED:
                print('  %s %s: %d more not listed' % (self.name, kind, events - NAMED))

    def failures(self):
        return sum(count for kind, count in self.counts.items() if kind not in self.allowed)

    def summary(self):
        if not self.counts:
            return 'identical'
        return ', '.join('%s %d%s' % (kind, count, ' (allowed)' if kind in self.allowed else '')
                         for kind, count in self.counts.items())


def position(reference, candidate, index, other_index):
    text = reference.where(index)
    if index != other_index or reference.start(index) != candidate.start(other_index):
        text += ' (%s in the candidate)' % candidate.place(other_index)
    return text


def synced(reference, candidate, index, other_index):
    for step in range(SYNC):
        ended = index + step >= reference.count
        other_ended = other_index + step >= candidate.count
        if ended or other_ended:
            return ended and other_ended
        if reference.key(index + step) != candidate.key(other_index + step):
            return False
    return True


def resync(reference, candidate, index, other_index):
    for total in range(WINDOW + 1):
        for skipped in sorted(range(total + 1), key=lambda skipped: abs(2 * skipped - total)):
            other_skipped = total - skipped
            if index + skipped > reference.count or other_index + other_skipped > candidate.count:
                continue
            if synced(reference, candidate, index + skipped, other_index + other_skipped):
                return skipped, other_skipped
    return None


def compare_items(reference, candidate, differences):
    index = other_index = 0
    while True:
        start, other_start = reference.start(index), candidate.start(other_index)
        span = min(reference.end - start, candidate.end - other_start)
        offset = first_difference(reference.data, start, candidate.data, other_start, span)
        if offset == span and reference.end - start == candidate.end - other_start:
            return

        # Where one side ends inside an item, both must point at that item's start.
        index, other_index = reference.locate(start + offset), candidate.locate(other_start + offset)
        relative = min(reference.start(index) - start, candidate.start(other_index) - other_start)
        index, other_index = reference.locate(start + relative), candidate.locate(other_start + relative)
        if differences.failures() >= LIMIT:
            differences.add('uncompared', 'from %s on, after %d differences' % (
                position(reference, candidate, index, other_index), LIMIT))
            return
        if reference.allowed(candidate, index, other_index):
            differences.add(reference.allowance, '%s: %s' % (
                position(reference, candidate, index, other_index),
                reference.date_text(candidate, index, other_index)), allowed=True)
            index += 1
            other_index += 1
            continue

        shift = resync(reference, candidate, index, other_index)
        if shift is None:
            differences.add('unmatched', 'no %d equal %ss within %d of %s in the reference and %s in the candidate, '
                            'so %d %ss of the reference and %d of the candidate are left uncompared' % (
                                SYNC, reference.unit, WINDOW, reference.where(index), candidate.where(other_index),
                                reference.count - index, reference.unit, candidate.count - other_index))
            return
        skipped, other_skipped = shift
        if skipped == other_skipped and skipped <= 1:
            kind, text = reference.replacement(candidate, index, other_index)
            differences.add(kind, '%s: %s' % (position(reference, candidate, index, other_index), text))
            skipped = other_skipped = 1
        elif other_skipped == 0:
            differences.add('removed', '%s in the reference, nothing before %s in the candidate' % (
                reference.span(index, skipped), candidate.place(other_index)), skipped)
        elif skipped == 0:
            differences.add('added', '%s in the candidate, nothing before %s in the reference' % (
                candidate.span(other_index, other_skipped), reference.place(index)), other_skipped)
        elif skipped == other_skipped and sorted(reference.item(index + step) for step in range(skipped)) == \
                sorted(candidate.item(other_index + step) for step in range(skipped)):
            differences.add('order', '%s in the reference, in another order from %s in the candidate' % (
                reference.span(index, skipped), candidate.place(other_index)))
        else:
            differences.add('replaced', '%s in the reference, %s in the candidate' % (
                reference.span(index, skipped), candidate.span(other_index, other_skipped)))
        index += skipped
        other_index += other_skipped


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def show_file(role, data, extra=''):
    print('  %-9s  %d bytes  sha256 %s%s' % (role, len(data), sha256(data), extra))


# FILES
def compare_def(reference_path, candidate_path, differences):
    reference = read_bytes(reference_path, 'reference')
    candidate = read_bytes(candidate_path, 'candidate')
    show_file('reference', reference)
    show_file('candidate', candidate)
    if reference != candidate:
        compare_items(Lines(reference), Lines(candidate), differences)


def compare_gds(reference_path, candidate_path, differences):
    reference = Stream(reference_path, 'reference')
    candidate = Stream(candidate_path, 'candidate')
    for role, stream in (('reference', reference), ('candidate', candidate)):
        show_file(role, stream.data, '  dates zeroed %s' % stream.zeroed_sha256())
    print('  records    %d in the reference, %d in the candidate' % (reference.count, candidate.count))
    print('  dated      %d BGNLIB and BGNSTR records in the reference, %d in the candidate' % (
        len(reference.dates), len(candidate.dates)))
    if reference.data == candidate.data:
        return
    compare_items(reference, candidate, differences)
    padding, other_padding = len(reference.data) - reference.end, len(candidate.data) - candidate.end
    if padding != other_padding:
        differences.add('padding', '%d zero bytes after ENDLIB in the reference, %d in the candidate' % (
            padding, other_padding))


def compare_binary(reference_path, candidate_path, differences):
    reference = read_bytes(reference_path, 'reference')
    candidate = read_bytes(candidate_path, 'candidate')
    show_file('reference', reference)
    show_file('candidate', candidate)
    if reference == candidate:
        return
    span = min(len(reference), len(candidate))
    offset = first_difference(reference, 0, candidate, 0, span)
    if offset < span:
        text = 'first at byte %d, 0x%02x in the reference, 0x%02x in the candidate' % (
            offset, reference[offset], candidate[offset])
    else:
        text = 'the shorter file ends at byte %d' % span
    differences.add('content', text)


def main():
    parser = argparse.ArgumentParser(
        description='Compare a routed layout with a reference: the DEF byte for byte, the GDS record by record '
                    'with only the BGNLIB and BGNSTR dates allowed to differ.')
    parser.add_argument('reference', help='folder with final.def and final.gds')
    parser.add_argument('candidate', help='folder with final.def and final.gds')
    parser.add_argument('--odb', action='store_true', help='also compare final.odb byte for byte')
    args = parser.parse_args()

    files = [('final.def', compare_def), ('final.gds', compare_gds)]
    if args.odb:
        files.append(('final.odb', compare_binary))

    print('Reference  %s' % args.reference)
    print('Candidate  %s' % args.candidate)
    results = []
    try:
        for name, compare in files:
            print()
            print(name)
            differences = Differences(name)
            compare('%s/%s' % (args.reference, name), '%s/%s' % (args.candidate, name), differences)
            differences.close()
            results.append(differences)
    except Unreadable as error:
        print('FAIL: %s' % error)
        return 1
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        print('FAIL: the comparison stopped: %s: %s' % (type(error).__name__, error))
        return 1

    print()
    print('Differences')
    for differences in results:
        print('  %-9s  %s' % (differences.name, differences.summary()))
    failed = [differences for differences in results if differences.failures()]
    if failed:
        print('FAIL: %s' % '; '.join('%s %s' % (differences.name, differences.summary()) for differences in failed))
        return 1
    verdicts = []
    for differences in results:
        dates = differences.counts.get('date', 0)
        if dates:
            verdicts.append('%s equal record by record apart from the dates of %d BGNLIB and BGNSTR records' % (
                differences.name, dates))
        else:
            verdicts.append('%s identical' % differences.name)
    print('PASS: %s' % ', '.join(verdicts))
    return 0


if __name__ == '__main__':
    sys.exit(main())
