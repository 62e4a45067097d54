#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Each rule must match exactly one line of the source, or the copy is not written.
RULES = (
    ("core period", re.compile(r"^set core_period\s+\S+\s*$"), "set core_period {period}"),
    ("scan port delay", re.compile(r"^set scan_delay\s+.*$"), "set scan_delay {scan_delay}"),
)


def main():
    parser = argparse.ArgumentParser(description="Functional constraints at another core_clk period.")
    parser.add_argument("--period", type=float, required=True, help="core_clk period, ps")
    parser.add_argument("--scan-delay", type=float, required=True, help="scan port delay, ps")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    if os.path.islink(args.output) or os.path.realpath(args.output) == os.path.realpath(args.source):
        print(f"FAIL: {args.output} is a link or the source itself", file=sys.stderr)
        return 1

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    values = {"period": f"{args.period:.1f}", "scan_delay": f"{args.scan_delay:.1f}"}
    failed = False
    for name, pattern, replacement in RULES:
        found = [index for index, line in enumerate(lines) if pattern.match(line)]
        if len(found) != 1:
            print(f"FAIL: {args.source}: {len(found)} lines for the {name} ({pattern.pattern}), expected 1",
                  file=sys.stderr)
            failed = True
            continue
        lines[found[0]] = replacement.format(**values)
    if failed:
        return 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.output}: core_period {values['period']} ps, scan ports {values['scan_delay']} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
