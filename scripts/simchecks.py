#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LATENCY_BAR = 7
IDLE_RATIO_BAR = 15.0
ANNOTATED_FLOOR = 0.9
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class CheckError(Exception):
    pass


def pending_keys(path):
    keys = set()
    if not Path(path).exists():
        return keys
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_text(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"no {what}: {error}")


def one_match(pattern, text, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if len(found) != 1:
        raise CheckError(f"{len(found)} lines of {what}, expected one")
    return found[0]


def verdict(key, figure, met, pending_file):
    """The closing word for a measured figure against its bar."""
    if met:
        return "pass", 0
    if key in pending_keys(pending_file):
        return f"PENDING ({key} in {pending_file})", 0
    return f"FAIL (no row {key} in {pending_file})", 1


# SCAN SHIFT
def check_scan(args):
    summary = json.loads(read_text(args.chains, "chain summary"))
    log = read_text(args.log, "simulation log")
    result = one_match(r"^SCAN RESULT chains (\d+) positions (\d+) steps (\d+) compared (\d+) mismatches (\d+) resets (\d+)\s*$",
                       log, "SCAN RESULT")
    chains, positions, steps, compared, mismatches, resets = map(int, result)
    if chains != len(summary["chains"]) or positions != sum(c["length"] for c in summary["chains"]):
        raise CheckError(f"the simulation shifted {chains} chains of {positions} positions, "
                         f"the netlist has {len(summary['chains'])} of {sum(c['length'] for c in summary['chains'])}")
    if compared == 0:
        raise CheckError("no bit compared")
    own = [c["length"] for c in summary["chains"] if not c["blocks"]]
    through = len(summary["chains"]) - len(own)
    layout = f"{len(own)} chains of {min(own)} to {max(own)} flops" if own else "no chain of its own"
    if through:
        layout += f" and {through} chains through block stubs"
    figure = (f"scan shift {summary['top']}: {layout}, {compared:,} bits compared over {steps:,} shifts, "
              f"{mismatches} mismatches, {resets} resets during shift")
    met = mismatches == 0 and resets == 0
    if met and args.status != 0:
        raise CheckError(f"the simulator exited {args.status} with no mismatch counted")
    return figure, met


# FOUR-STATE RESET
def check_xcheck(args):
    log = read_text(args.log, "simulation log")
    result = one_match(r"^XCHECK RESULT cycles (\d+) unknown (\d+) words (\d+) responses (\d+) timeouts (\d+)\s*$",
                       log, "XCHECK RESULT")
    cycles, unknown, words, responses, timeouts = map(int, result)
    if not timeouts and (cycles == 0 or words == 0 or responses == 0):
        raise CheckError(f"{cycles} cycles checked, {words} readout words, {responses} AXI responses: nothing exercised")
    figure = (f"four-state reset {args.name}: {unknown} unknown values on control outputs in {cycles} cycles "
              f"after reset, {words} readout words and {responses} AXI responses checked, {timeouts} accesses unanswered")
    met = unknown == 0 and timeouts == 0
    if met and args.status != 0:
        raise CheckError(f"the simulator exited {args.status} with no unknown value counted")
    return figure, met


# FETCH LATENCY
def check_latency(args):
    log = read_text(args.log, "simulation log")
    cycles = int(one_match(r"^FIGURE ro_latency_cycles (-?\d+)\s*$", log, "FIGURE ro_latency_cycles"))
    figure = f"farthest-bank fetch on {args.name}: ro_latency_cycles {cycles} against at most {LATENCY_BAR}"
    met = cycles <= LATENCY_BAR
    if met and (args.status != 0 or not re.search(r"^BENCH PASS\s*$", log, re.MULTILINE) or "BENCH FAIL" in log):
        raise CheckError(f"the latency run did not pass (exit {args.status})")
    return figure, met


# IDLE POWER
def read_window(path, run):
    text = read_text(path, f"{run} window log")
    start = int(one_match(rf"^WINDOW {run} from_ps (\d+)\s*$", text, f"{run} window start"))
    end = int(one_match(rf"^WINDOW {run} to_ps (\d+)\s*$", text, f"{run} window end"))
    if end <= start:
        raise CheckError(f"{run} window ends at {end} ps before it starts at {start} ps")
    return start, end


def check_saif(path, window, run):
    head = read_text(path, f"{run} activity")[:2000]
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\s*\)", head)
    if not scale or not duration:
        raise CheckError(f"{path}: no TIMESCALE or DURATION")
    unit_ps = int(scale.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[scale.group(2)]
    length_ps = int(duration.group(1)) * unit_ps
    if abs(length_ps - (window[1] - window[0])) > unit_ps:
        raise CheckError(f"{run} activity lasts {length_ps:.0f} ps, its window {window[1] - window[0]} ps")


def read_power(path, run):
    """Standard-cell power and annotation of every report of one run."""
    text = read_text(path, "power log")
    reports = re.findall(rf"^POWER REPORT {run} (\S+)\n(.*?)^POWER END {run} \1$", text, re.MULTILINE | re.S)
    if not reports:
        raise CheckError(f"{path}: no power report of the {run} run")
    total = 0.0
    for scope, body in reports:
        annotated = re.search(r"^saif\s+(\d+)\s*$", body, re.MULTILINE)
        missing = re.search(r"^unannotated\s+(\d+)\s*$", body, re.MULTILINE)
        if not annotated or not missing:
            raise CheckError(f"{path}: no annotation count for {run} {scope}")
        share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(missing.group(1)))
        if share < ANNOTATED_FLOOR:
            raise CheckError(f"{run} {scope}: only {share:.0%} of the pins have activity")
        groups = {}
        for group in GROUPS:
            row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body, re.MULTILINE)
            if not row:
                raise CheckError(f"{path}: no {group} row for {run} {scope}")
            try:
                groups[group] = float(row.group(4))
            except ValueError:
                raise CheckError(f"{path}: unreadable {group} row for {run} {scope}")
        total += groups["Total"] - groups["Macro"] - groups["Pad"]
    return total, len(reports)


def check_power_clocks(path, expected):
    """The clocks that one power report was timed with, against the func
    periods: a clock network's power follows its period in the constraints,
    not the activity, so a report under another mode's clocks is void."""
    text = read_text(path, "power log")
    clocks = re.findall(r"^POWER CLOCK (\S+) (\S+)$", text, re.MULTILINE)
    if not clocks:
        raise CheckError(f"{path}: no clock listed")
    for name, period in clocks:
        if name not in expected:
            raise CheckError(f"{path}: clock {name} is not a func clock ({', '.join(sorted(expected))})")
        if abs(float(period) - expected[name]) > 1e-6:
            raise CheckError(f"{path}: clock {name} has a period of {float(period):g} ns, the func period is {expected[name]:g} ns")


def check_power(args):
    expected = {}
    for clock in args.clock:
        name, _, period = clock.partition("=")
        expected[name] = float(period)
    if not expected:
        raise CheckError("no func clock given")
    for path in args.power:
        check_power_clocks(path, expected)
    windows = {run: read_window(path, run) for run, path in (("workload", args.workload_window), ("idle", args.idle_window))}
    for run, path in (("workload", args.workload_saif), ("idle", args.idle_saif)):
        check_saif(path, windows[run], run)
    powers = {}
    for run in ("workload", "idle"):
        totals = [read_power(path, run) for path in args.power]
        powers[run] = sum(total for total, _ in totals)
    if powers["workload"] <= 0:
        raise CheckError(f"workload power {powers['workload']} W")
    ratio = 100.0 * powers["idle"] / powers["workload"]
    lengths = {run: (end - start) / 1e3 / args.period_ns for run, (start, end) in windows.items()}
    figure = (f"idle power {args.name}: standard cells {powers['idle'] * 1e3:.2f} mW idle ({lengths['idle']:,.0f} cycles) "
              f"against {powers['workload'] * 1e3:.2f} mW workload ({lengths['workload']:,.0f} cycles), "
              f"idle_power_ratio {ratio:.1f}% against at most {IDLE_RATIO_BAR:.0f}%, {args.corner}")
    return figure, ratio <= IDLE_RATIO_BAR


CHECKS = {"scan": check_scan, "xcheck": check_xcheck, "latency": check_latency, "power": check_power}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--name", required=True)
    parser.add_argument("--key", required=True, help="the row of the pending file that excuses a missed bar")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--log")
    parser.add_argument("--status", type=int, default=0, help="exit code of the simulator")
    parser.add_argument("--chains")
    parser.add_argument("--workload-window")
    parser.add_argument("--idle-window")
    parser.add_argument("--workload-saif")
    parser.add_argument("--idle-saif")
    parser.add_argument("--power", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS of a func clock")
    parser.add_argument("--period-ns", type=float, default=8.0)
    parser.add_argument("--corner", default="typical corner")
    parser.add_argument("--out", help="file that keeps the closing line")
    args = parser.parse_args()

    try:
        figure, met = CHECKS[args.check](args)
        word, status = verdict(args.key, figure, met, args.pending)
        line = f"{figure}: {word}"
    except (CheckError, OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        line = f"{args.check} {args.name}: FAIL, {error}"
        status = 1
    print(line)
    if args.out:
        Path(args.out).write_text(line + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
