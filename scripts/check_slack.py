#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PATTERN = re.compile(r"^worst slack (max|min) (-?\d+(?:\.\d+)?)\s*$")


def read_slack(path):
    text = Path(path).read_text()
    for line in text.splitlines():
        match = PATTERN.match(line.strip())
        if match:
            return float(match.group(2))
    raise ValueError(f"{path}: no 'worst slack' line")


def pending_keys(path):
    keys = set()
    if not Path(path).exists():
        return keys
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failed = False
    for kind, path in (("setup", args.setup), ("hold", args.hold)):
        try:
            slack = read_slack(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {args.level} {args.stage} {kind}: {error}")
            failed = True
            continue
        key = f"{args.level}.{args.stage}_{kind}"
        if slack >= 0:
            print(f"pass {key}: {slack:.3f} ns")
        elif key in keys:
            print(f"pending {key}: {slack:.3f} ns")
        else:
            print(f"FAIL {key}: {slack:.3f} ns, and signoff/pending has no row {key}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
