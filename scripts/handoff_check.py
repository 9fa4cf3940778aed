#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys


def fail(message):
    print(f"handoff check: FAIL, {message}")
    sys.exit(1)


def read_result(path):
    """Key and value lines of a session's result, which must end with 'end'."""
    if not os.path.isfile(path):
        fail(f"no result {path}")
    entries = []
    with open(path) as result:
        for line in result:
            words = line.split(None, 1)
            if words:
                entries.append((words[0], words[1].strip() if len(words) > 1 else ""))
    if not entries or entries[-1][0] != "end":
        fail(f"{path} ends early")
    return entries


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


# FILES
def check_files(paths):
    missing = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        print(f"handoff check: missing or empty {path}")
    if missing:
        fail(f"{len(missing)} of {len(paths)} hand-off files missing")
    print(f"handoff check: {len(paths)} hand-off files present")


# SIGN-OFF FIGURES
# The last run's report.json, else the recorded figures of runs/signoff.csv.
# The record holds only the worst over modes and corners.
def signoff_figures(report, record, name):
    if os.path.isfile(report):
        with open(report) as file:
            figures = json.load(file).get("figures", {})
        if figures:
            return figures, report
    if os.path.isfile(record):
        with open(record) as file:
            figures = {row["figure"]: number(row["value"], record)
                       for row in csv.DictReader(file) if row["name"] == name}
        if figures:
            figures.setdefault("setup_slack_func_slow_ns", figures.get("setup_slack_ns"))
            figures.setdefault("hold_slack_func_fast_ns", figures.get("hold_slack_ns"))
            return figures, record
    fail(f"no sign-off figures of {name} in {report} or {record}")


def figure_at(figures, check, corner, source):
    for key in sorted(figures):
        if key.startswith(f"{check}_slack_func_{corner}") and key.endswith("_ns") and figures[key] is not None:
            return key, float(figures[key])
    fail(f"{source} has no {check} slack of func at the {corner} corner")


# COMPARISON
def compare(args):
    figures, source = signoff_figures(args.signoff, args.record, "hag")
    if "period_ns" not in figures:
        fail(f"{source} has no period_ns")
    period = float(figures["period_ns"])
    tolerance = period * args.tolerance_pct / 100
    misses = []

    print(f"handoff check: sign-off figures from {source}, tolerance {tolerance:.3f} ns "
          f"({args.tolerance_pct:g}% of {period:g} ns)")
    print(f"{'check':6} {'corner':6} {'hand-off':>9} {'sign-off':>9} {'diff':>7}  worst path")
    for check, path in (("setup", args.setup), ("hold", args.hold)):
        entries = read_result(path)
        values = dict(entries)
        for key in ("corner", "slack", "unannotated_drivers"):
            if key not in values:
                fail(f"{path} has no {key}")
        corner = values["corner"]
        slack = number(values["slack"], path)
        name, recorded = figure_at(figures, check, corner, source)
        difference = slack - recorded
        print(f"{check:6} {corner:6} {slack:+9.3f} {recorded:+9.3f} {difference:+7.3f}  "
              f"{values.get('from', '?')} to {values.get('to', '?')}")
        if slack < 0:
            misses.append(f"{check} at {corner} misses by {-slack:.3f} ns")
        if abs(difference) > tolerance:
            misses.append(f"{check} at {corner} lies {difference:+.3f} ns from sign-off's {name}")

        for key, text in entries:
            if key != "clock":
                continue
            words = text.split()
            clock, clock_period, ports = words[0], number(words[1], path), words[2:]
            for port in ports:
                signed = figures.get(f"period_{port}_ns")
                if signed is not None and abs(float(signed) - clock_period) > 1e-6:
                    misses.append(f"clock {clock} on {port} has {clock_period:g} ns, sign-off {float(signed):g} ns")
        print(f"{'':14}{values['unannotated_drivers']} drivers without parasitics")
        for key, text in entries:
            if key == "between":
                launch, capture, between = text.split()
                print(f"{'':14}{check} {launch} to {capture}: {number(between, path):+.3f} ns")
        for key, text in entries:
            if key == "port":
                interface, port_slack = text.split()
                port_slack = number(port_slack, path)
                print(f"{'':14}{check} {interface} ports: {port_slack:+.3f} ns")
                if port_slack < 0:
                    misses.append(f"{check} of the {interface} ports at {corner} misses by {-port_slack:.3f} ns")

    views = read_result(args.views)
    seen = [text.split()[0] for key, text in views if key == "view"]
    for level in args.level:
        for corner in ("slow", "typ", "fast"):
            if f"{level}_{corner}" not in seen:
                misses.append(f"no Liberty view {level}_{corner} read with its LEF")
    for key, text in views:
        if key == "view":
            print(f"handoff check: {text}")
        elif key != "end":
            misses.append(f"{key} {text}")

    misses = list(dict.fromkeys(misses))
    for miss in misses:
        print(f"handoff check: {miss}")
    if misses:
        fail(f"{len(misses)} misses")
    print("handoff check: PASS")


def main():
    parser = argparse.ArgumentParser(description="Judges the read-back of the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files")
    files.add_argument("paths", nargs="+")
    judge = commands.add_parser("compare")
    judge.add_argument("--signoff", required=True)
    judge.add_argument("--record", required=True)
    judge.add_argument("--tolerance-pct", type=float, required=True)
    judge.add_argument("--setup", required=True)
    judge.add_argument("--hold", required=True)
    judge.add_argument("--views", required=True)
    judge.add_argument("--level", action="append", required=True)
    args = parser.parse_args()
    if args.command == "files":
        check_files(args.paths)
    else:
        compare(args)


if __name__ == "__main__":
    main()
