#!/usr/bin/env python3
import argparse
import math
import re
import sys

DBU = 1000


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name, kind = words[1], words[0]
                    if kind == "MACRO":
                        masters[name] = {"block": False}
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    size = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
                elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    return masters, sites


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^set (\w+) (\S+)", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def netlist_masters(path, masters):
    counts = {}
    modules = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
                continue
            found = re.match(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if found and found.group(1) in masters:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    if modules != 1:
        raise SystemExit(f"FAIL: {path}: {modules} modules, expected one flat module")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cell area against the core that the floorplan derives.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--core", type=float, required=True, help="core side to hold, um")
    parser.add_argument("--floorplan-log", help="the floorplan stage's log, whose figures must agree")
    parser.add_argument("netlist")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    settings = read_settings(args.settings)
    target = float(settings["target_utilization"])
    step = float(settings["core_grid_y"])
    tap_distance = float(settings["tap_distance"])
    tap_width, tap_height = masters[settings["tap_master"]]["size"]
    tap_area = tap_width * tap_height / DBU ** 2
    row_height = sites[settings["site_name"]][1] / DBU

    counts = netlist_masters(args.netlist, masters)
    cell_dbu = sum(count * masters[name]["size"][0] * masters[name]["size"][1]
                   for name, count in counts.items() if not masters[name]["block"])
    macro_dbu = sum(count * masters[name]["size"][0] * masters[name]["size"][1]
                    for name, count in counts.items() if masters[name]["block"])
    cell_area = cell_dbu / DBU ** 2
    macro_area = macro_dbu / DBU ** 2
    cells = sum(count for name, count in counts.items() if not masters[name]["block"])

    # The floorplan stage's derivation of the square core
    def taps(side):
        return math.ceil(side / row_height) * (2 + math.ceil(side / tap_distance))

    def utilization(side, area):
        return (area + macro_area + taps(side) * tap_area) / (side * side)

    side = math.ceil(math.sqrt((cell_area + macro_area) / target) / step) * step
    while utilization(side, cell_area) > target:
        side += step
    side = round(side / step) * step

    ceiling = target * args.core ** 2 - macro_area - taps(args.core) * tap_area
    smaller = args.core - step
    floor = target * smaller ** 2 - macro_area - taps(smaller) * tap_area

    print(f"netlist         {args.netlist}")
    print(f"cells           {cells} standard cells, {cell_area:.3f} um2; macros {macro_area:.3f} um2")
    print(f"derived core    {side:.3f} um at {100 * utilization(side, cell_area):.2f}% starting utilization")
    print(f"{args.core:.1f} um core     cell area from {floor:.3f} to {ceiling:.3f} um2 "
          f"({taps(args.core)} taps of {tap_area:.5f} um2 estimated)")
    print(f"headroom        {ceiling - cell_area:+.3f} um2 to the ceiling ({100 * (ceiling / cell_area - 1):+.2f}%)")

    failed = False
    if args.floorplan_log:
        with open(args.floorplan_log) as handle:
            text = handle.read()
        printed = re.search(r"Floorplan: cells ([\d.]+) um2, macros ([\d.]+) um2", text)
        derived = re.search(r"Floorplan: derived core ([\d.]+) x ([\d.]+) um", text)
        if not printed or not derived:
            print(f"FAIL: {args.floorplan_log} has no derivation lines")
            return 1
        if abs(float(printed.group(1)) - cell_area) > 0.051 or abs(float(printed.group(2)) - macro_area) > 0.051:
            print(f"FAIL: the floorplan stage printed cells {printed.group(1)} and macros {printed.group(2)} um2")
            failed = True
        if abs(float(derived.group(1)) - side) > 1e-3:
            print(f"FAIL: the floorplan stage derived a {derived.group(1)} um core")
            failed = True
        if not failed:
            print(f"floorplan log   agrees: cells {printed.group(1)} um2, core {derived.group(1)} um")
    if failed:
        return 1
    print(f"{'PASS' if cell_area <= ceiling else 'OVER'}: cell area {cell_area:.3f} um2 against "
          f"the {args.core:.1f} um ceiling of {ceiling:.3f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
