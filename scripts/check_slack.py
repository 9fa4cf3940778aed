#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A placed stage's report gives one line, a routed stage's a table of path
# groups with their worst slack under the header "Group Slack".
WORST_LINE = re.compile(r"^worst slack (max|min) (-?\d+(?:\.\d+)?)$")
GROUP_HEADER = re.compile(r"^Group\s+Slack$")
GROUP_RULE = re.compile(r"^-+$")
GROUP_LINE = re.compile(r"^(\S.*?)\s+(-?\d+(?:\.\d+)?)$")


def read_slack(path):
    lines = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if len(lines) == 1:
        match = WORST_LINE.match(lines[0])
        if match:
            return float(match.group(2))
    if lines and GROUP_HEADER.match(lines[0]):
        slacks = []
        for line in lines[1:]:
            if GROUP_RULE.match(line):
                continue
            match = GROUP_LINE.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line '{line}'")
            slacks.append(float(match.group(2)))
        if slacks:
            return min(slacks)
    raise ValueError(f"{path}: no slack figure")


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
    parser.add_argument("--setup", required=True, nargs="+", help="reports, one a corner")
    parser.add_argument("--hold", required=True, nargs="+", help="reports, one a corner")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failed = False
    for kind, paths in (("setup", args.setup), ("hold", args.hold)):
        try:
            slack = min(read_slack(path) for path in paths)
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
