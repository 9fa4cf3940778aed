#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess

KINDS = [
    (r"\.gds$", "layout, every pin labelled"),
    (r"\.lef$", "abstract, pins with their antenna areas and obstructions"),
    (r"_physical\.v$", "netlist with every cell, fill and diodes included, and the supply connections"),
    (r"\.v$", "netlist for timing and simulation, without fill, decap, taps or antenna diodes"),
    (r"_([^_]+)\.lib$", "timing model at the {} corner, clock source latency 0"),
    (r"_([^_]+)\.spef$", "parasitics at the {} corner"),
    (r"_([^_]+)\.sdc$", "constraints of mode {}, readable without the sign-off helper"),
    (r"_budgets\.csv$", "port budgets of both modes, as the constraints state them"),
]


def describe(name):
    for pattern, text in KINDS:
        match = re.search(pattern, name)
        if match:
            return text.format(*match.groups())
    return ""


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {head}" + (" with local changes" if changed else "")


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off views.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--final", action="append", default=[], metavar="LEVEL=DIR")
    parser.add_argument("--corner", action="append", default=[], metavar="CORNER=LIBERTY=FACTOR")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    lines = ["Rangitoto-HAG hand-off views", "============================", "",
             f"``make handoff`` wrote these files of release {args.release} from {commit()}.",
             "Each level's views come from its final stage:", ""]
    lines += [f"- ``{level}`` from ``{folder}``" for level, folder in (item.split("=", 1) for item in args.final)]
    lines += ["", "``make handoff-check`` reads them back and compares the top's timing",
              "with the last sign-off run.", "",
              "The netlists without physical cells leave out the antenna diodes, whose",
              "pins the SPEF still names. A timer warns about each of them and leaves",
              "out their pin load.", "",
              "Corners", "-------", "",
              "Each corner's Liberty and SPEF go with the kit's library of that name.",
              "The SPEF carries the nominal extraction's capacitance times the factor",
              "below, as sign-off times it.", ""]
    rows = [["corner", "kit library", "capacitance factor"]]
    for item in args.corner:
        corner, library, factor = item.split("=")
        rows.append([corner, f"``{library}``", factor])
    lines += table(rows)

    lines += ["Files", "-----", ""]
    rows = [["file", "contents", "bytes", "SHA-256"]]
    for path in args.files:
        rows.append([f"``{os.path.relpath(path, args.dir)}``", describe(os.path.basename(path)),
                     f"{os.path.getsize(path):,}", f"``{digest(path)}``"])
    lines += table(rows)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"handoff: {len(args.files)} files listed in {args.out}")


if __name__ == "__main__":
    main()
