#!/usr/bin/env python3
"""Outline and pins of two LEF abstracts of the block: sizes, pin names, directions, layers and shapes."""
import argparse
import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        sys.exit(f"{path}: no pins")
    return (float(size.group(1)), float(size.group(2))), pins


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("abstract")
args = parser.parse_args()

reference_size, reference_pins = read_abstract(args.reference)
size, pins = read_abstract(args.abstract)
failures = []
if size != reference_size:
    failures.append(f"outline {size[0]} x {size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")
for name in sorted(set(reference_pins) - set(pins)):
    failures.append(f"pin {name} missing")
for name in sorted(set(pins) - set(reference_pins)):
    failures.append(f"pin {name} not in the reference")
for name in sorted(set(pins) & set(reference_pins)):
    if pins[name] != reference_pins[name]:
        failures.append(f"pin {name}: {pins[name]} against {reference_pins[name]}")

print(f"{args.abstract}: outline {size[0]} x {size[1]} um, {len(pins)} pins, "
      f"against {args.reference}: {reference_size[0]} x {reference_size[1]} um, {len(reference_pins)} pins")
for failure in failures[:20]:
    print(f"FAIL {failure}")
if failures:
    print(f"FAIL {len(failures)} differences")
    sys.exit(1)
print("PASS outline and every pin shape equal")
