#!/usr/bin/env python3
import argparse
import json
import re
import sys


def design_period(path):
    with open(path) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"{path}: {len(clocks)} core_clk entries")
    return clocks[0]["period_ns"], clocks[0]["target_ns"]


def constraint_period(path):
    with open(path) as handle:
        values = re.findall(r"^set core_period\s+([0-9.]+)\s*$", handle.read(), re.M)
    if len(values) != 1:
        sys.exit(f"{path}: core_period set {len(values)} times")
    return float(values[0])


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--constraints", default="constraints/sennar_fhp_func.sdc")
parser.add_argument("--ns", action="store_true", help="print the design file's period in ns")
args = parser.parse_args()

period_ns, target_ns = design_period(args.design)
if args.ns:
    print(period_ns)
    sys.exit(0)

# DESIGN FILE AGAINST CONSTRAINTS
period_ps = constraint_period(args.constraints)
failed = False
for name, value in (("period_ns", period_ns), ("target_ns", target_ns)):
    if abs(value * 1000.0 - period_ps) > 1e-6:
        print(f"FAIL {args.design} core_clk {name} {value} ns, {args.constraints} core_period {period_ps} ps")
        failed = True
if failed:
    sys.exit(1)
print(f"core_clk {period_ps} ps in {args.constraints}, {period_ns} ns in {args.design}")
