#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"


class BadReport(Exception):
    pass


def one_line(text, pattern, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise BadReport(f"{what}: {len(found)} lines, expected exactly one")
    return found[0]


# REPORT OF ONE RUN
# Every group line of report_power must be there once with its four columns, and the groups must add up to
# the total, so a line that is lost or cut is never read as zero.
def read_report(path, macro_mw):
    text = Path(path).read_text()
    run = {"path": str(path)}
    run["period_ps"] = float(one_line(text, rf"^core_clk period ({NUMBER}) ps$", "core_clk period"))
    run["window_ps"] = float(one_line(text, r"^activity window ([0-9]+) ps$", "activity window"))
    run["annotated"] = float(one_line(text, rf"^activity annotated ({NUMBER}) %$", "activity annotated"))
    run["parasitics"] = one_line(text, r"^parasitics (\S+)$", "parasitics")

    watts = {}
    for group in GROUPS:
        columns = one_line(text, rf"^{group}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$", group)
        internal, switching, leakage, total = (float(value) for value in columns)
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-3):
            raise BadReport(f"{group}: columns add up to {internal + switching + leakage}, not {total}")
        watts[group] = total
    groups_sum = sum(watts[group] for group in GROUPS[:-1])
    if abs(groups_sum - watts["Total"]) > 1e-6 * max(watts["Total"], 1e-3):
        raise BadReport(f"groups add up to {groups_sum} W, the total line says {watts['Total']} W")

    # The SRAM models' own figures from the limits file come on top of their Liberty power, as in sign-off.
    counts = dict(re.findall(r"^macro (\S+) ([0-9]+)$", text, re.M))
    if not counts:
        raise BadReport("no macro counts")
    added = 0.0
    for macro, count in counts.items():
        if macro not in macro_mw:
            raise BadReport(f"{macro}: no macro_mw in the limits file")
        added += int(count) * macro_mw[macro]

    run["macro_counts"] = {macro: int(count) for macro, count in counts.items()}
    run["macro_added_mw"] = added
    run["registers_mw"] = watts["Sequential"] * 1e3
    run["combinational_mw"] = watts["Combinational"] * 1e3
    run["clock_mw"] = watts["Clock"] * 1e3
    run["macro_liberty_mw"] = watts["Macro"] * 1e3
    run["macro_mw"] = watts["Macro"] * 1e3 + added
    run["pad_mw"] = watts["Pad"] * 1e3
    run["total_mw"] = watts["Total"] * 1e3 + added
    return run


# SIGN-OFF FIGURE
def read_signoff(folder):
    report = json.loads((Path(folder) / "report.json").read_text())
    power = report.get("checks", {}).get("power")
    if not power:
        raise BadReport(f"{folder}: no power check in report.json")
    figures = power.get("figures", {})
    for name in ("power_mw", "clock_power_mw"):
        if name not in figures:
            raise BadReport(f"{folder}: no {name} figure")
    period = None
    for item in power.get("items", []):
        if item.get("name") == "period/core_clk":
            found = re.search(rf"signs it off at ({NUMBER}) ns", item.get("text", ""))
            if found:
                period = float(found.group(1)) * 1000.0
    if period is None:
        raise BadReport(f"{folder}: no core_clk period in the power check")
    return {"period_ps": period, "total_mw": figures["power_mw"]["value"],
            "clock_mw": figures["clock_power_mw"]["value"], "folder": str(folder)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", default="signoff/sennar_fhp.limits.toml")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("runs", nargs="+", help="run folders; a name ending in -run covers the whole workload")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    try:
        runs = []
        for folder in args.runs:
            run = read_report(Path(folder) / "power.rpt", macro_mw)
            run["whole"] = folder.rstrip("/").endswith("-run")
            expected = float(Path(folder).name.removesuffix("-run")) * 1000.0
            if abs(run["period_ps"] - expected) > 1e-3:
                raise BadReport(f"{folder}: core_clk at {run['period_ps']} ps, expected {expected}")
            runs.append(run)
        signoff = read_signoff(args.signoff)
    except (BadReport, OSError, ValueError, json.JSONDecodeError) as error:
        sys.exit(f"power table: {error}")
    if not any(abs(run["period_ps"] - signoff["period_ps"]) < 1e-3 for run in runs):
        sys.exit(f"power table: no run at sign-off's {signoff['period_ps']} ps")

    header = ("core_clk ps", "activity", "length us", "total mW", "clock mW", "clock share", "registers mW",
              "comb. mW", "macros mW", "sign-off total mW", "sign-off clock mW")
    rows = []
    for run in runs:
        beside = abs(run["period_ps"] - signoff["period_ps"]) < 1e-3
        rows.append((f"{run['period_ps']:.1f}", "whole run" if run["whole"] else "measured",
                     f"{run['window_ps'] / 1e6:.2f}",
                     f"{run['total_mw']:.2f}", f"{run['clock_mw']:.2f}",
                     f"{100.0 * run['clock_mw'] / run['total_mw']:.1f} %", f"{run['registers_mw']:.2f}",
                     f"{run['combinational_mw']:.2f}", f"{run['macro_mw']:.2f}",
                     f"{signoff['total_mw']:.2f}" if beside else "", f"{signoff['clock_mw']:.2f}" if beside else ""))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    added = runs[0]["macro_added_mw"]
    print(f"Macros include {added:.1f} mW of macro_mw from the limits file on top of their Liberty power.")
    print(f"Sign-off run {signoff['folder']}, parasitics {runs[0]['parasitics']}.")
    if args.json:
        Path(args.json).write_text(json.dumps({"runs": runs, "signoff": signoff}, indent=1) + "\n")


main()
