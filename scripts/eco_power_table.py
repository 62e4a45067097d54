#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"
COLUMNS = rf"({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})"
LAYOUTS = (("1.2", "1.2"), ("eco", "ECO"))


class BadReport(Exception):
    pass


def one_line(text, pattern, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise BadReport(f"{what}: {len(found)} lines, expected exactly one")
    return found[0]


def total_of(columns, what):
    internal, switching, leakage, total = (float(value) for value in columns)
    if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-3):
        raise BadReport(f"{what}: columns add up to {internal + switching + leakage}, not {total}")
    return total


# TRANSITIONS OF ONE NET
# The simulator writes the top's nets one a line, with the transition count TC.
def transitions(saif, net):
    pattern = re.compile(r"^\(" + re.escape(net) + r" \(T0 .*\(TC ([0-9]+)\)")
    with open(saif) as handle:
        counts = [int(match.group(1)) for line in handle if (match := pattern.match(line))]
    if len(counts) != 1:
        raise BadReport(f"{saif}: {len(counts)} lines for net {net}, expected exactly one")
    return counts[0]


# REPORT OF ONE RUN
# The report must end on its closing line, every group of report_power must be there once and add up to the
# total, and the parser branch must fit inside the groups it belongs to, so a cut or damaged report is
# refused rather than read as low power.
def read_report(folder, macro_mw, period_ps, spef):
    text = (folder / "power.rpt").read_text()
    if text.rstrip().splitlines()[-1:] != ["end of report"]:
        raise BadReport(f"{folder}: the report does not end on its closing line")
    run = {"folder": str(folder)}
    run["period_ps"] = float(one_line(text, rf"^core_clk period ({NUMBER}) ps$", "core_clk period"))
    if abs(run["period_ps"] - period_ps) > 1e-3:
        raise BadReport(f"{folder}: core_clk at {run['period_ps']} ps, expected {period_ps}")
    run["window_ps"] = int(one_line(text, r"^activity window ([0-9]+) ps$", "activity window"))
    run["annotated"] = float(one_line(text, rf"^activity annotated ({NUMBER}) %$", "activity annotated"))
    run["parasitics"] = one_line(text, r"^parasitics (\S+)$", "parasitics")
    if run["parasitics"] != spef:
        raise BadReport(f"{folder}: parasitics {run['parasitics']}, expected the layout stage's {spef}")

    watts = {}
    for group in GROUPS:
        columns = one_line(text, rf"^{group}\s+{COLUMNS}\s+{NUMBER}%$", group)
        watts[group] = total_of(columns, group)
    groups_sum = sum(watts[group] for group in GROUPS[:-1])
    if abs(groups_sum - watts["Total"]) > 1e-6 * max(watts["Total"], 1e-3):
        raise BadReport(f"groups add up to {groups_sum} W, the total line says {watts['Total']} W")

    # The SRAM models' own figures from the limits file come on top of their Liberty power, as in sign-off.
    counts = dict(re.findall(r"^macro (\S+) ([0-9]+)$", text, re.M))
    if not counts:
        raise BadReport(f"{folder}: no macro counts")
    added = 0.0
    for macro, count in counts.items():
        if macro not in macro_mw:
            raise BadReport(f"{macro}: no macro_mw in the limits file")
        added += int(count) * macro_mw[macro]

    gate, net = one_line(text, r"^parser branch gate (\S+) net (\S+)$", "parser branch gate")
    clock_cells, registers = one_line(text, r"^parser branch cells clock ([0-9]+) registers ([0-9]+)$",
                                      "parser branch cells")
    branch_clock = total_of(one_line(text, rf"^parser branch clock {COLUMNS}$", "parser branch clock"),
                            "parser branch clock")
    branch_registers = total_of(one_line(text, rf"^parser branch registers {COLUMNS}$", "parser branch registers"),
                                "parser branch registers")
    if int(registers) == 0 or branch_clock > watts["Clock"] + watts["Sequential"] \
            or branch_registers > watts["Sequential"]:
        raise BadReport(f"{folder}: the parser branch does not fit inside the clock and register groups")

    run.update(total_mw=watts["Total"] * 1e3 + added, clock_mw=watts["Clock"] * 1e3, macro_added_mw=added,
               registers_mw=watts["Sequential"] * 1e3, gate=gate, gate_net=net, branch_clock_cells=int(clock_cells),
               branch_registers=int(registers), branch_clock_mw=branch_clock * 1e3,
               branch_registers_mw=branch_registers * 1e3, branch_mw=(branch_clock + branch_registers) * 1e3)
    run["gated_edges"] = transitions(folder / "activity.saif", net) / 2
    return run


def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", default="signoff/sennar_fhp.limits.toml")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--base-spef", required=True, help="parasitics the release 1.2 runs must name")
    parser.add_argument("--eco-spef", required=True, help="parasitics the ECO runs must name")
    parser.add_argument("--runs", required=True, help="run names, separated by spaces")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("folder", help="holds 1.2/RUN and eco/RUN")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    spefs = {"1.2": args.base_spef, "eco": args.eco_spef}
    figures = {}
    try:
        for run in args.runs.split():
            pair = {layout: read_report(Path(args.folder) / layout / run, macro_mw, args.period_ns * 1000.0,
                                        spefs[layout]) for layout, _ in LAYOUTS}
            if pair["1.2"]["window_ps"] != pair["eco"]["window_ps"]:
                raise BadReport(f"{run}: windows of {pair['1.2']['window_ps']} and {pair['eco']['window_ps']} ps, "
                                "so the stimulus was not the same")
            figures[run] = pair
    except (BadReport, OSError, ValueError) as error:
        sys.exit(f"power table: {error}")

    header = ("run", "netlist", "length us", "total mW", "clock mW", "parser branch uW", "branch clock uW",
              "branch registers uW", "gated clock edges")
    rows = []
    for run, pair in figures.items():
        for layout, name in LAYOUTS:
            figure = pair[layout]
            rows.append((run, name, f"{figure['window_ps'] / 1e6:.2f}", f"{figure['total_mw']:.3f}",
                         f"{figure['clock_mw']:.3f}", f"{figure['branch_mw'] * 1e3:.2f}",
                         f"{figure['branch_clock_mw'] * 1e3:.2f}", f"{figure['branch_registers_mw'] * 1e3:.2f}",
                         f"{figure['gated_edges']:.0f}"))
    print(table(header, rows))

    # The differences are far below the totals' last digit, so they are given in uW.
    header = ("run", "total uW", "clock uW", "parser branch uW", "branch clock uW", "branch registers uW",
              "gated clock edges")
    rows = []
    for run, pair in figures.items():
        base, eco = pair["1.2"], pair["eco"]
        rows.append((run,) + tuple(f"{(eco[name] - base[name]) * 1e3:+.2f}" for name in
                                   ("total_mw", "clock_mw", "branch_mw", "branch_clock_mw", "branch_registers_mw"))
                    + (f"{eco['gated_edges'] - base['gated_edges']:+.0f}",))
    print()
    print("ECO less 1.2:")
    print(table(header, rows))
    print()

    first = next(iter(figures.values()))
    base, eco = first["1.2"], first["eco"]
    print(f"core_clk {base['period_ps']:.1f} ps. Totals include {base['macro_added_mw']:.1f} mW of macro_mw from "
          "the limits file on top of the SRAMs' Liberty power.")
    print(f"Parser branch: {base['gate']} with {base['branch_clock_cells']} clock cells and "
          f"{base['branch_registers']} registers on 1.2, {eco['branch_clock_cells']} and "
          f"{eco['branch_registers']} on the ECO. Gated clock edges are half the transitions of its net "
          f"{base['gate_net']} in the window.")
    print(f"Parasitics: the layout stages' own extraction, {base['parasitics']} for 1.2 and "
          f"{eco['parasitics']} for the ECO, not sign-off's.")
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")


main()
