#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

VIOLATIONS = re.compile(r"Number of violations = (\d+)\.")


def pending_keys(path):
    if not Path(path).exists():
        return set()
    rows = [line.split() for line in Path(path).read_text().splitlines()]
    return {row[0] for row in rows if row and not row[0].startswith("#")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, help="the detailed router's log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    key = f"{args.level}.router_violations"
    try:
        counts = VIOLATIONS.findall(Path(args.log).read_text())
    except OSError as error:
        print(f"FAIL {key}: {error}")
        return 1
    if not counts:
        print(f"FAIL {key}: {args.log} reports no violation count")
        return 1
    last = int(counts[-1])
    if last == 0:
        print(f"pass {key}: 0 violations after the last iteration")
        return 0
    if key in pending_keys(args.pending):
        print(f"pending {key}: {last} violations")
        return 0
    print(f"FAIL {key}: {last} violations, and signoff/pending has no row {key}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
