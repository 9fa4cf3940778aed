#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

from layout_files import LayoutError, read_text, verdict

FIGURES = ("cells", "unannotated_drivers", "unannotated_loaded", "setup_wns", "setup_tns", "hold_wns", "hold_tns",
           "setup_crossing_failing", "hold_crossing_failing")
SOURCES = {
    "extracted": "extracted parasitics of the routed levels, clocks propagated through the built trees",
    "estimated": "parasitics ESTIMATED from placement with ideal clocks; these figures are not extracted and sign nothing off",
}


def read_result(path, mode, corner):
    result = {"paths": [], "worst": [], "unannotated": []}
    ended = False
    for number, line in enumerate(read_text(path, "timing result").splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if ended:
            raise LayoutError(f"{path}:{number}: text after the end")
        key = words[0]
        try:
            if key == "end" and len(words) == 1:
                ended = True
            elif key in ("mode", "corner", "parasitics") and len(words) == 2:
                result[key] = words[1]
            elif key in FIGURES and len(words) == 2:
                value = float(words[1])
                if not math.isfinite(value):
                    raise ValueError(words[1])
                result[key] = value
            elif key == "path" and len(words) == 5 and words[1] in ("setup", "hold"):
                result["paths"].append((words[1], float(words[2]), words[3], words[4]))
            elif key == "worst" and len(words) == 5 and words[1] in ("setup", "hold"):
                result["worst"].append((words[1], float(words[2]), words[3], words[4]))
            elif key == "unannotated" and len(words) == 2:
                result["unannotated"].append(words[1])
            else:
                raise ValueError(line)
        except ValueError:
            raise LayoutError(f"{path}:{number}: unparsed line '{line}'")
    if not ended:
        raise LayoutError(f"{path}: the run stopped before its end")
    log = Path(path).with_suffix(".log")
    warned = [line for line in read_text(log, "timer log").splitlines() if line.startswith(("Warning", "Error"))]
    if warned:
        raise LayoutError(f"{log}: {len(warned)} warnings or errors, such as '{warned[0]}'")
    missing = [key for key in ("mode", "corner", "parasitics", *FIGURES) if key not in result]
    if missing:
        raise LayoutError(f"{path}: no {', '.join(missing)}")
    if (result["mode"], result["corner"]) != (mode, corner):
        raise LayoutError(f"{path} holds {result['mode']} at {result['corner']}, expected {mode} at {corner}")
    if result["parasitics"] not in SOURCES:
        raise LayoutError(f"{path}: parasitics '{result['parasitics']}'")
    if result["unannotated_loaded"]:
        raise LayoutError(f"{path}: {int(result['unannotated_loaded'])} loaded drivers have no parasitics, "
                          f"such as {', '.join(result['unannotated'][:3])}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with the partitions linked in")
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True, help="folder of MODE_CORNER.txt results")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--listed", type=int, default=5, help="crossing paths shown for each run and check")
    parser.add_argument("--key", default="flat_timing")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        results = [read_result(Path(args.dir) / f"{mode}_{corner}.txt", mode, corner)
                   for mode in args.modes for corner in args.corners]
        sources = {result["parasitics"] for result in results}
        if len(sources) != 1:
            raise LayoutError(f"the runs mix parasitics: {', '.join(sorted(sources))}")
    except LayoutError as error:
        print(f"flat timing {args.name}: FAIL, cannot run: {error}")
        return 1

    source = sources.pop()
    print(f"flat timing {args.name}: {int(results[0]['cells']):,} cells, {SOURCES[source]}")
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}"
          f" {'crossing endpoints failing setup, hold':>40}")
    for result in results:
        print(f"{result['mode']:<6} {result['corner']:<6} {result['setup_wns']:>10.3f} {result['setup_tns']:>10.3f}"
              f" {result['hold_wns']:>10.3f} {result['hold_tns']:>10.3f}"
              f" {int(result['setup_crossing_failing']):>34}, {int(result['hold_crossing_failing']):>4}")
    print("worst path of each run (ns):")
    for result in results:
        for check, slack, start, end in result["worst"]:
            print(f"  {result['mode']:<6} {result['corner']:<6} {check:<6} {slack:>8.3f}  {start} -> {end}")
    print("worst paths across the partition boundary (ns):")
    for result in results:
        for check in ("setup", "hold"):
            for _, slack, start, end in [path for path in result["paths"] if path[0] == check][:args.listed]:
                print(f"  {result['mode']:<6} {result['corner']:<6} {check:<6} {slack:>8.3f}  {start} -> {end}")
    worst = min(min(result["setup_wns"], result["hold_wns"]) for result in results)
    word, status = verdict(args.key, worst >= 0, args.pending)
    print(f"flat timing {args.name}: worst slack {worst:.3f} ns ({source}): {word}")
    return status


if __name__ == "__main__":
    sys.exit(main())
