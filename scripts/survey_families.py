#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

STAGES = ("cts", "global_route")
LATE, EARLY = 1.05, 0.95
LISTED_941 = 170.0
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*?)\s*$")
TIME_ONLY = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class SurveyError(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise SurveyError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SurveyError(f"no rows in {path}")
    return rows


def family_key(row):
    return (row["start_unit"], row["end_unit"], row["kind"], row["launch"], row["capture"])


def read_reports(path, marker):
    """Blocks of report_checks text keyed by the marker line that stands above each."""
    if not os.path.isfile(path):
        raise SurveyError(f"missing {path}")
    blocks = {}
    key = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(marker + " "):
                key = line[len(marker) + 1:].rstrip("\n")
                blocks[key] = []
            elif key is not None:
                blocks[key].append(line.rstrip("\n"))
    return blocks


def pin_of(description):
    return description.split(" (")[0].strip()


def parse_path(lines):
    """Launch and capture clock paths, CRPR and slack of one report_checks -format full_clock_expanded."""
    start = end = None
    for line in lines:
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
    if start is None or end is None:
        raise SurveyError("a path report without its startpoint or endpoint")
    path = {"start": start, "end": end, "launch": [], "capture": [], "crpr": 0.0, "slack": None}
    section = None
    edges = 0
    edge = 0.0
    clock_open = False
    for line in lines:
        found_slack = SLACK.match(line)
        if found_slack:
            path["slack"] = float(found_slack.group(1))
            continue
        if TIME_ONLY.match(line):
            section = None
            continue
        found = LINE.match(line)
        if not found:
            continue
        delay, time, text = float(found.group(1)), float(found.group(2)), found.group(3)
        if re.match(r"clock \S+ \((rise|fall) edge\)", text):
            edges += 1
            section = "launch" if edges == 1 else "capture"
            edge = time
            clock_open = True
            continue
        if text.startswith("clock reconvergence pessimism"):
            path["crpr"] = delay
            continue
        if section is None or not clock_open or text.startswith("clock source latency"):
            continue
        if text.startswith(("clock uncertainty", "library setup", "library hold", "input external delay",
                            "output external delay", "clock network delay")):
            clock_open = False
            continue
        pin = pin_of(text)
        path[section].append((pin, time - edge))
        if pin.startswith((end if section == "capture" else start) + "/"):
            clock_open = False
    if path["slack"] is None:
        raise SurveyError(f"no slack line in the path to {end}")
    return path


def derate_lost(path):
    """Derate spent on the unshared clock branches, and the spread at the common point not credited back."""
    launch, capture = path["launch"], path["capture"]
    if not launch or not capture:
        return None
    common = 0
    while common < min(len(launch), len(capture)) and launch[common][0] == capture[common][0]:
        common += 1
    launch_common = launch[common - 1][1] if common else 0.0
    capture_common = capture[common - 1][1] if common else 0.0
    launch_latency, capture_latency = launch[-1][1], capture[-1][1]
    unshared = ((launch_latency - launch_common) * (LATE - 1) / LATE
                + (capture_latency - capture_common) * (1 - EARLY) / EARLY)
    spread = launch_common - capture_common
    return {
        "launch_latency": launch_latency,
        "capture_latency": capture_latency,
        "common_pin": launch[common - 1][0] if common else "",
        "launch_common": launch_common,
        "capture_common": capture_common,
        "unshared": unshared,
        "crpr": path["crpr"],
        "uncredited": spread - path["crpr"],
        "lost": unshared + spread - path["crpr"],
    }


def load_period(directory):
    """Every table of one survey folder, each path report checked against its table row."""
    period = {"dir": directory, "setup": {}, "hold": {}, "named": {}, "clocks": {}, "paths": {}}
    for stage in STAGES:
        reports = read_reports(os.path.join(directory, f"{stage}_setup_paths.rpt"), "FAMILY")
        for kind in ("setup", "hold"):
            rows = read_table(os.path.join(directory, f"{stage}_{kind}.tsv"))
            period[kind][stage] = {family_key(row): row for row in rows}
        for key, row in period["setup"][stage].items():
            block = reports.get("|".join(key))
            if block is None:
                raise SurveyError(f"{directory}: {stage} has no path report for {'|'.join(key)}")
            path = parse_path(block)
            if abs(path["slack"] - float(row["worst_ps"])) > 0.15:
                raise SurveyError(f"{directory}: {stage} {'|'.join(key)}: report slack {path['slack']}, "
                                  f"table {row['worst_ps']}")
            path["lines"] = block
            path["derate"] = derate_lost(path)
            period["paths"][(stage, key)] = path
        named_reports = read_reports(os.path.join(directory, f"{stage}_named_paths.rpt"), "NAMED")
        period["named"][stage] = {}
        for row in read_table(os.path.join(directory, f"{stage}_named.tsv")):
            path = parse_path(named_reports[row["name"]])
            path["lines"] = named_reports[row["name"]]
            path["derate"] = derate_lost(path)
            period["named"][stage][row["name"]] = (row, path)
        period["clocks"][stage] = {row["scene"]: row for row in read_table(os.path.join(directory, f"{stage}_clocks.tsv"))}
    return period


def label(key):
    start, end, kind, launch, capture = key
    text = f"{start} -> {end}"
    if kind != "check":
        text += f" ({kind}{'' if kind in ('output', 'bound') else f', {launch} to {capture}'})"
    return text


def slack_of(period, table, stage, key):
    row = period[table][stage].get(key)
    return float(row["worst_ps"]) if row else None


def show(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def excerpt(path, count=3):
    """Startpoint, endpoint, the largest data steps, CRPR and slack of one path report."""
    lines = path["lines"]
    keep = [line for line in lines if line.startswith(("Startpoint", "Endpoint"))]
    data = []
    in_data = False
    for line in lines:
        found = LINE.match(line)
        if found and (found.group(3).startswith(path["start"] + "/") or found.group(3).startswith("input external")):
            in_data = True
            continue
        if TIME_ONLY.match(line):
            in_data = False
        if in_data and found:
            data.append((float(found.group(1)), line))
    biggest = sorted(data, key=lambda item: -item[0])[:count]
    keep += [line for _, line in sorted(biggest, key=lambda item: data.index(item))]
    keep += [line for line in lines if TIME_ONLY.match(line) and "arrival" in line][:1]
    keep += [line for line in lines if "reconvergence" in line or "library setup" in line or "uncertainty" in line]
    keep += [line for line in lines if SLACK.match(line)]
    return keep


NAMED_FAMILIES = (
    ("MAC inputs", lambda key: key[0] in ("port ul_axis_tready", "port dl_axis_tvalid")),
    ("MAC outputs", lambda key: key[1].startswith("port ul_axis_") or key[1] == "port dl_axis_tready"),
    ("Clock-gate enables", lambda key: key[1].endswith(" gate")),
    ("SRAM read cycle", lambda key: key[0].endswith(" sram")),
    ("Crossing bounds", lambda key: key[2] == "crossing"),
)


def summary(period_name, period):
    print(f"core_clk {period_name} ps, {period['dir']}")
    for stage in STAGES:
        setup = period["setup"][stage]
        hold = period["hold"][stage]
        worst = min(setup.items(), key=lambda item: float(item[1]["worst_ps"]))
        worst_hold = min(hold.items(), key=lambda item: float(item[1]["worst_ps"]))
        violators = sum(int(row["violators"]) for row in hold.values())
        clocks = period["clocks"][stage]
        print(f"  {stage}: {len(setup)} setup families, worst {worst[1]['worst_ps']} ps ({label(worst[0])}); "
              f"hold worst {worst_hold[1]['worst_ps']} ps, {violators} endpoints below 0")
        for scene, row in clocks.items():
            print(f"    core_clk {scene}: registers {row['registers']}, earliest {row['earliest_ps']}, "
                  f"latest {row['latest_ps']}, spread of middles {row['middle_spread_ps']} ps")


def table(periods, below):
    names = list(periods)
    first, last = names[0], names[-1]
    keys = set()
    for period in periods.values():
        for stage in STAGES:
            keys.update(period["setup"][stage])

    def slacks(key):
        return [slack_of(periods[name], "setup", stage, key) for stage in STAGES for name in names]

    def worst(key):
        return min(value for value in slacks(key) if value is not None)

    def family_rows(chosen):
        rows = []
        for key in sorted(chosen, key=worst):
            counts = [periods[name]["setup"]["cts"].get(key, {}).get("endpoints") for name in names]
            rows.append([key[0], label(key).split(" -> ", 1)[1], counts[0] or counts[-1]]
                        + [show(slack_of(periods[name], "setup", "cts", key)) for name in names]
                        + [show(slack_of(periods[name], "setup", "global_route", key)) for name in names])
        return rows

    header = (["Start unit", "End unit", "Endpoints"] + [f"{name} CTS" for name in names]
              + [f"{name} GR" for name in names])
    shown = [key for key in keys if worst(key) < below]
    print(f"Setup families at SS with less than {below:.0f} ps somewhere, worst slack in ps "
          f"(CTS after the clock tree, GR after global route)\n")
    print(rst_table(header, family_rows(shown)))
    print(f"\n{len(keys) - len(shown)} more families have at least {below:.0f} ps in every column.")

    listed = [key for key in keys
              if (slack_of(periods[first], "setup", "cts", key) or 1e9) < LISTED_941
              or (slack_of(periods[last], "setup", "cts", key) or 1e9) < 0]
    print(f"\nListed: under {LISTED_941:.0f} ps at {first} or negative at {last}, after the clock tree\n")
    print(rst_table(header, family_rows(listed)))

    for title, chosen in NAMED_FAMILIES:
        members = [key for key in keys if chosen(key)]
        print(f"\n{title}\n")
        print(rst_table(header, family_rows(members)))

    print("\nHold families at FF: worst slack in ps and endpoints below 0\n")
    hold_keys = set()
    for period in periods.values():
        for stage in STAGES:
            hold_keys.update(period["hold"][stage])

    def hold_worst(key):
        return min(float(periods[name]["hold"][stage][key]["worst_ps"]) for name in names for stage in STAGES
                   if key in periods[name]["hold"][stage])

    hold_header = ["Family"] + [f"{name} {stage}" for name in names for stage in ("CTS", "GR")]
    rows = []
    for key in sorted(hold_keys, key=hold_worst)[:12]:
        cells = []
        for name in names:
            for stage in STAGES:
                row = periods[name]["hold"][stage].get(key)
                cells.append(f"{row['worst_ps']} ({row['violators']})" if row else "")
        rows.append([label(key)] + cells)
    print(rst_table(hold_header, rows))
    for name in names:
        for stage in STAGES:
            hold = periods[name]["hold"][stage]
            print(f"hold {name} {stage}: {len(hold)} families, "
                  f"{sum(int(row['violators']) for row in hold.values())} endpoints below 0")

    print("\ncore_clk registers, ps (earliest early and latest late arrival, spread of early-late middles)\n")
    rows = []
    for name in names:
        for stage in STAGES:
            for scene, row in periods[name]["clocks"][stage].items():
                rows.append([name, stage, scene, row["registers"], row["earliest_ps"], row["latest_ps"],
                             row["middle_spread_ps"]])
    print(rst_table(["Period", "Stage", "Corner", "Registers", "Earliest", "Latest", "Spread"], rows))

    print("\nClock derates on the worst path of each listed family, ps (after the clock tree, SS)\n")
    rows = []
    for key in sorted(listed, key=worst):
        for name in names:
            path = periods[name]["paths"].get(("cts", key))
            if not path or not path["derate"]:
                continue
            derate = path["derate"]
            rows.append([label(key), name, show(derate["launch_latency"]), show(derate["capture_latency"]),
                         derate["common_pin"] or "none", show(derate["unshared"]), show(derate["crpr"]),
                         show(derate["uncredited"]), show(derate["lost"])])
    print(rst_table(["Family", "Period", "Launch", "Capture", "Common pin", "Unshared", "CRPR", "Uncredited",
                     "Lost"], rows))

    print("\nNamed parser registers, worst setup path at SS\n")
    rows = []
    for register in periods[first]["named"]["cts"]:
        cells = []
        for name in names:
            for stage in STAGES:
                row, _ = periods[name]["named"][stage][register]
                cells.append(row["worst_ps"])
        first_row = periods[first]["named"]["cts"][register][0]
        rows.append([register, first_row["start_unit"], first_row["end_unit"]] + cells)
    print(rst_table(["Registers", "Start unit", "End unit"] + [f"{name} {stage}" for name in names
                                                               for stage in ("CTS", "GR")], rows))

    print("\nWorst paths after the clock tree\n")
    chosen = set(listed)
    for _, predicate in NAMED_FAMILIES:
        members = sorted((key for key in keys if predicate(key)), key=worst)
        chosen.update(members[:2])
    for key in sorted(chosen, key=worst):
        for name in names:
            path = periods[name]["paths"].get(("cts", key))
            if path:
                print(f"{name} {label(key)}")
                print("\n".join("    " + line.strip() for line in excerpt(path)))
    for register in periods[first]["named"]["cts"]:
        for name in names:
            _, path = periods[name]["named"]["cts"][register]
            print(f"{name} {register}")
            print("\n".join("    " + line.strip() for line in excerpt(path)))


def main():
    parser = argparse.ArgumentParser(description="Setup and hold path families of a speed survey.")
    parser.add_argument("--period", help="the period of a single folder")
    parser.add_argument("--table", action="store_true", help="compare the folders, the released period first")
    parser.add_argument("--below", type=float, default=150.0, help="families shown in the first table, ps")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    try:
        periods = {}
        for folder in args.folders:
            name = args.period or os.path.basename(os.path.dirname(os.path.normpath(folder)))
            periods[name] = load_period(folder)
        if args.table:
            table(periods, args.below)
        else:
            for name, period in periods.items():
                summary(name, period)
    except SurveyError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
