#!/usr/bin/env python3
"""Static IR drop of a hardened block and the top that holds it, added per rail, against the limit for both.

Each level's sign-off run writes, for every rail, the solver's report in
ir/RAIL.log and the voltage of every cell pin in ir/RAIL.voltage.csv. The
log rounds the worst drop to three digits, so the drop is taken from the
voltage map (the pin farthest from the supply) and must agree with the log
to the log's last digit, which also keeps a stale map from being read. The
share is against the level's supply, the highest supply voltage among its
rails, as the solver gives it.

    scripts/ir_levels.py --max-pct 2.5 build/signoff/slice/ir build/signoff/core_eco/ir
"""

import argparse
import csv
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
REPORT_START = "########## IR report"
REPORT_LINE = re.compile(r"^(\w[\w ]*?)\s*:\s*(\S.*?)\s*$")
VOLTS = re.compile(r"^(-?\d+(?:\.(\d+))?)(?:e([-+]?\d+))? V$")
PERCENT = re.compile(r"^(-?\d+(?:\.(\d+))?) %$")
REQUIRED = ("Net", "Supply voltage", "Worstcase IR drop", "Percentage drop")


class Failure(Exception):
    pass


def level_name(folder):
    return folder.parent.name if folder.name == "ir" else folder.name


def printed(match):
    """The value of a number as the log prints it, and half a unit of its last digit."""
    decimals = len(match.group(2) or "")
    exponent = int(match.group(3) or 0) if match.re.groups >= 3 else 0
    return float(match.group(1)) * 10.0 ** exponent, 0.5 * 10.0 ** (exponent - decimals)


def read_log(path, rail):
    if not path.is_file():
        raise Failure(f"no report {path}")
    lines = path.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith(("[ERROR", "Error"))]
    if errors:
        raise Failure(f"{path}: {errors[0]}")
    starts = [index for index, line in enumerate(lines) if line.startswith(REPORT_START)]
    if len(starts) != 1:
        raise Failure(f"{path} holds {len(starts)} IR reports, not one")
    values = {}
    for number, line in enumerate(lines[starts[0] + 1:], starts[0] + 2):
        if line.startswith("#"):
            break
        match = REPORT_LINE.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        values[match.group(1)] = (match.group(2), number)
    else:
        raise Failure(f"{path}: the IR report has no end")
    for key in REQUIRED:
        if key not in values:
            raise Failure(f"{path}: the IR report has no line '{key}'")
    if values["Net"][0] != rail:
        raise Failure(f"{path} reports net {values['Net'][0]}, not {rail}")

    report = {}
    for key, pattern in (("Supply voltage", VOLTS), ("Worstcase IR drop", VOLTS), ("Percentage drop", PERCENT)):
        text, number = values[key]
        match = pattern.match(text)
        if not match:
            raise Failure(f"{path}:{number}: unparsed value '{key}: {text}'")
        report[key] = printed(match)
    return report


def worst_drop(path, supply):
    """The largest distance from the supply over the pins of the voltage map, and the pin."""
    if not path.is_file():
        raise Failure(f"no voltage map {path}")
    worst = None
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            raise Failure(f"{path}:1: unparsed header {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                voltage = float(row[5])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed row {','.join(row)[:80]}")
            drop = abs(voltage - supply)
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[0]}/{row[1]}")
    if worst is None:
        raise Failure(f"{path} has no pin")
    return worst


def level_drops(folder, rails):
    reports = {rail: read_log(folder / f"{rail}.log", rail) for rail in rails}
    nominal = max(report["Supply voltage"][0] for report in reports.values())
    if nominal <= 0:
        raise Failure(f"{folder}: no rail has a supply above 0 V")
    drops = {}
    for rail, report in reports.items():
        supply = report["Supply voltage"][0]
        drop, pin = worst_drop(folder / f"{rail}.voltage.csv", supply)
        logged, tolerance = report["Worstcase IR drop"]
        if abs(drop - logged) > tolerance * (1 + 1e-9):
            raise Failure(f"{folder}: the voltage map of {rail} gives {drop * 1e3:.3f} mV, "
                          f"its log {logged * 1e3:g} mV")
        share = 100.0 * drop / nominal
        logged, tolerance = report["Percentage drop"]
        if abs(share - logged) > tolerance * (1 + 1e-9):
            raise Failure(f"{folder}: {rail} drops {share:.3f}% of {nominal:g} V, its log {logged:g}%")
        drops[rail] = (share, drop, pin)
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", type=Path, help="the ir folder of each level's sign-off run")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--max-pct", type=float, required=True, help="limit for the sum of the levels")
    parser.add_argument("--figures", type=Path)
    arguments = parser.parse_args()
    if arguments.figures:
        arguments.figures.unlink(missing_ok=True)
    names = [level_name(folder) for folder in arguments.folders]
    if len(set(names)) < 2 or len(set(names)) != len(names):
        print(f"ir_levels: FAIL, the folders give the levels {' '.join(names)}, not two or more different ones")
        return 1

    levels = {}
    problems = []
    for name, folder in zip(names, arguments.folders):
        try:
            levels[name] = level_drops(folder, arguments.rails)
        except Failure as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"ir_levels: FAIL, {problem}")
        return 1

    figures = []
    worst = None
    for rail in arguments.rails:
        total = sum(drops[rail][0] for drops in levels.values())
        verdict = "PASS" if total <= arguments.max_pct else "FAIL"
        parts = [f"{name} {drops[rail][0]:.3f}% ({drops[rail][1] * 1e3:.3f} mV at {drops[rail][2]})"
                 for name, drops in levels.items()]
        print(f"ir_levels: {rail} {' + '.join(parts)} = {total:.3f}%, limit {arguments.max_pct:g}%, {verdict}")
        figures += [(f"ir_drop_{name}_{rail}_pct", f"{drops[rail][0]:.3f}") for name, drops in levels.items()]
        figures.append((f"ir_drop_levels_{rail}_pct", f"{total:.3f}"))
        if worst is None or total > worst[0]:
            worst = (total, rail)
    if arguments.figures:
        arguments.figures.write_text("".join(f"FIGURE {name} {value}\n" for name, value in figures))

    total, rail = worst
    if total > arguments.max_pct:
        print(f"ir_levels: FAIL, {rail} drops {total:.3f}% over both levels, over the limit of {arguments.max_pct:g}%")
        return 1
    print(f"ir_levels: PASS, worst {total:.3f}% on {rail}, limit {arguments.max_pct:g}%")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"ir_levels: FAIL, the check stopped: {error!r}")
        status = 1
    sys.exit(status)
