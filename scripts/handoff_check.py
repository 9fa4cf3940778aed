#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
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


# CLOCK INSERTION
# The Liberty view's clock tree paths at each clock pin, read at the first
# input transition of their tables (0 ns in the model's templates).
def insertion(path, pins):
    if not os.path.isfile(path):
        fail(f"no Liberty view {path}")
    with open(path) as file:
        text = file.read()
    templates = {name: [number(value, path) for value in index.split(",")]
                 for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]*)"\)', text)}
    delays = {}
    for pin in pins:
        start = text.find(f'pin("{pin}")')
        if start < 0:
            fail(f"{path} has no pin {pin}")
        end = text.find("\n    pin(", start + 1)
        block = text[start:end if end > 0 else len(text)]
        for side in ("min", "max"):
            match = re.search(r"timing_type\s*:\s*" + side + r"_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*"
                              r'values\("([^"]*)"\)', block)
            if not match:
                fail(f"{path} has no {side}_clock_tree_path at {pin}")
            template, values = match.groups()
            if template not in templates or templates[template][0] != 0:
                fail(f"{path}: the table of {side}_clock_tree_path at {pin} does not start at 0 ns")
            delays[(pin, side)] = number(values.split(",")[0], path)
    return delays


# EDGE
# Pins by the die edge that they stand on, named in order of their first
# place along it, and the supply shapes by net and layer.
def edge_summary(views):
    outline = [text for key, text in views if key == "outline"]
    if len(outline) != 1:
        fail("the views session gave no outline of the top")
    width, height = (number(value, "outline") for value in outline[0].split())
    print(f"handoff check: outline {width:.2f} x {height:.2f} um")
    edges = {}
    for key, text in views:
        if key != "pin":
            continue
        name, layer, *corners = text.split()
        x0, y0, x1, y1 = (number(value, name) for value in corners)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        along = x if edge in ("south", "north") else y
        edges.setdefault(edge, []).append((along, re.sub(r"\[\d+\]$", "", name), layer))
    if not edges:
        fail("the views session gave no signal pin of the top")
    for edge in ("south", "west", "north", "east"):
        pins = sorted(edges.get(edge, []))
        if not pins:
            print(f"handoff check: pins {edge}: none")
            continue
        groups = {}
        for along, group, layer in pins:
            groups[group] = groups.get(group, 0) + 1
        axis = "x" if edge in ("south", "north") else "y"
        layers = " ".join(sorted({layer for _, _, layer in pins}))
        names = ", ".join(f"{group} ({count})" for group, count in groups.items())
        print(f"handoff check: pins {edge}: {len(pins)} on {layers}, {axis} {pins[0][0]:.1f} to {pins[-1][0]:.1f}: {names}")
    supply = {}
    for key, text in views:
        if key == "supply":
            net, layer, *corners = text.split()
            x0, y0, x1, y1 = (number(value, net) for value in corners)
            supply.setdefault((net, layer), []).append((x0, y0, x1, y1))
    if not supply:
        fail("the views session gave no supply shape of the top")
    for (net, layer), boxes in sorted(supply.items()):
        widths = sorted({round(min(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in boxes})
        spans = (min(box[0] for box in boxes), max(box[2] for box in boxes))
        print(f"handoff check: supply {net} on {layer}: {len(boxes)} shapes {'/'.join(f'{w:g}' for w in widths)} um wide, "
              f"x {spans[0]:.1f} to {spans[1]:.1f}")


# COMPARISON
def compare(args):
    figures, source = signoff_figures(args.signoff, args.record, args.name)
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

    clock_pins = sorted({port for key, text in read_result(args.setup) if key == "clock" for port in text.split()[2:]})
    if not clock_pins:
        fail(f"{args.setup} names no clock pin")
    for item in args.liberty:
        corner, path = item.split("=", 1)
        delays = insertion(path, clock_pins)
        for pin in clock_pins:
            print(f"handoff check: insertion at {pin}, {corner}: {delays[(pin, 'min')]:.3f} to "
                  f"{delays[(pin, 'max')]:.3f} ns")

    views = read_result(args.views)
    seen = [text.split()[0] for key, text in views if key == "view"]
    for level in args.level:
        for corner in ("slow", "typ", "fast"):
            if f"{level}_{corner}" not in seen:
                misses.append(f"no Liberty view {level}_{corner} read with its LEF")
    for key, text in views:
        if key == "view":
            print(f"handoff check: {text}")
        elif key not in ("end", "outline", "pin", "supply"):
            misses.append(f"{key} {text}")
    edge_summary(views)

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
    judge.add_argument("--name", required=True, help="the sign-off record's name of the top")
    judge.add_argument("--liberty", action="append", default=[], metavar="CORNER=LIBERTY")
    args = parser.parse_args()
    if args.command == "files":
        check_files(args.paths)
    else:
        compare(args)


if __name__ == "__main__":
    main()
