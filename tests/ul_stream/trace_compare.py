#!/usr/bin/env python3

import argparse
import sys

FIELDS = ["cycle", "tvalid", "tready", "tdata", "tkeep", "tlast", "ul_packets", "ul_drop", "wr_valid", "wr_ready"]


def read_trace(path):
    try:
        with open(path) as trace:
            lines = trace.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if len(line.split()) != len(FIELDS):
            sys.exit(f"FAIL: {path} line {number} has not {len(FIELDS)} fields: {line!r}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="ul_axis port traces of the frame buffer bench, cycle by cycle")
    parser.add_argument("trace")
    parser.add_argument("reference")
    args = parser.parse_args()

    trace = read_trace(args.trace)
    reference = read_trace(args.reference)
    if not trace or not reference:
        sys.exit("FAIL: an empty trace")

    differing = [n for n, (a, b) in enumerate(zip(trace, reference)) if a != b]
    if len(trace) != len(reference):
        print(f"traces of {len(trace)} and {len(reference)} cycles")
    if differing:
        first = differing[0]
        a, b = trace[first].split(), reference[first].split()
        fields = ", ".join(FIELDS[k] for k in range(len(FIELDS)) if a[k] != b[k])
        print(f"first difference at cycle {a[0]} in {fields}")
        print(f"  trace     {trace[first]}")
        print(f"  reference {reference[first]}")
        print(f"{len(differing)} cycles differ")
    if differing or len(trace) != len(reference):
        print("FAIL")
        return 1
    print(f"identical over {len(trace)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
