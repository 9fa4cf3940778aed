#!/usr/bin/env python3
import argparse
import csv
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)$")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]")
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")
PORTS = re.compile(r"\[get_ports\s+\{([^}]*)\}\]\s*$")


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_delays(mode, path):
    delays = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            match = DELAY.match(line.strip())
            if not match:
                continue
            direction, value, rest = match.groups()
            clock = CLOCK.search(rest)
            ports = PORTS.search(rest)
            if not clock or not ports:
                sys.exit(f"{path}:{number}: no clock or port in {line.strip()}")
            reference = REFERENCE.search(rest)
            sides = [side for side in ("min", "max") if f"-{side}" in rest.split()] or ["min", "max"]
            for port in ports.group(1).split():
                entry = delays.setdefault((mode, direction, port), {
                    "clock": clock.group(1),
                    "reference": reference.group(1) if reference else ""})
                for side in sides:
                    entry[side] = float(value)
    return delays


def main():
    parser = argparse.ArgumentParser(description="Port budgets from written SDC files.")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    delays = {}
    for item in args.sdc:
        mode, path = item.split("=", 1)
        delays.update(read_delays(mode, path))
    if not delays:
        sys.exit("handoff budgets: no input or output delay found")

    # One row for each bus, mode and budget; a bus whose bits differ keeps
    # a row for each kind.
    rows = {}
    for (mode, direction, port), entry in delays.items():
        key = (bus(port), direction, mode, entry["clock"], entry.get("min"), entry.get("max"))
        rows.setdefault(key, []).append(entry["reference"])
    with open(args.out, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["port", "direction", "bits", "mode", "clock", "min_ns", "max_ns", "reference_pin"])
        for key in sorted(rows, key=lambda key: (key[2], key[1], key[0])):
            port, direction, mode, clock, low, high = key
            references = sorted(set(rows[key]))
            table.writerow([port, direction, len(rows[key]), mode, clock,
                            "" if low is None else f"{low:g}", "" if high is None else f"{high:g}",
                            " ".join(references)])
    print(f"handoff budgets: {len(rows)} rows for {len(delays)} port delays in {args.out}")


if __name__ == "__main__":
    main()
