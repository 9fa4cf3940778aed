#!/usr/bin/env python3
"""Partition outline from the synthesized cell area, the FIFO macros and their halos."""
import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def liberty_areas(path):
    text = Path(path).read_text()
    found = re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?area\s*:\s*([\d.]+)', text)
    return {name: float(area) for name, area in found}


def lef_size(path, macro):
    text = Path(path).read_text()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s" % (macro, macro), text, re.S)
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1)).groups()
    return float(width), float(height)


def cell_usage(path):
    """Count and area of each cell, from lines such as '595 29148.336 sg13g2_dfrbpq_1'."""
    usage = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\d+)\s+([\d.]+)\s+(\w+)\s*$", line)
        if match and match.group(3) != "cells":
            count, area, name = match.groups()
            usage[name] = (int(count), float(area))
    if not usage:
        raise SystemExit("outline.py: no cells in %s" % path)
    return usage


def snap(value, step, up=True):
    count = value / step
    return (math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell usage report of synthesis")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--utilisation", type=float, required=True, help="target in percent")
    parser.add_argument("--growth", type=float, required=True, help="tree and repair, in percent")
    parser.add_argument("--halo", type=float, required=True, help="halo on the macros' pin edges")
    parser.add_argument("--edge-halo", type=float, required=True, help="halo on their other edges")
    parser.add_argument("--channel", type=float, required=True, help="FIFO channel height in um")
    parser.add_argument("--margin", type=float, nargs=2, default=(4.8, 3.78), metavar=("X", "Y"))
    parser.add_argument("--mk", required=True, help="make include to write")
    parser.add_argument("--json", required=True, help="figures to write")
    args = parser.parse_args()

    # CELL AREA
    areas = liberty_areas(args.liberty)
    usage = cell_usage(args.cells)
    macro_count = usage.pop(args.macro, (0, 0.0))[0]
    cells = sum(count for count, _ in usage.values())
    flops = sum(usage[name][0] for name in usage if name in SCAN_TWINS)
    synth_area = sum(area for _, area in usage.values())
    scan_area = sum((areas[SCAN_TWINS[name]] - areas[name]) * usage[name][0]
                    for name in usage if name in SCAN_TWINS)
    planned = (synth_area + scan_area) * (1 + args.growth / 100)

    # MACROS AND HALOS
    # The two macros stand on top of each other against the north and west
    # core edges, with the FIFO channel between their pin edges, so their
    # halos are cut by the core on those sides. The east and south edges
    # carry no pins.
    macro_w, macro_h = lef_size(args.macro_lef, args.macro)
    blocked_w = macro_w + args.edge_halo
    blocked_h = 2 * macro_h + args.channel + args.edge_halo
    placeable_channel = macro_w * (args.channel - 2 * args.halo)
    blocked = blocked_w * blocked_h - placeable_channel

    # OUTLINE
    core_x0, core_y0 = args.margin
    core_w = snap(args.width - 2 * core_x0, SITE_WIDTH, up=False)
    core_area = planned / (args.utilisation / 100) + blocked
    core_h = snap(core_area / core_w, ROW_HEIGHT)
    die_h = round(core_h + 2 * core_y0, 3)
    core = (core_x0, core_y0, round(core_x0 + core_w, 3), round(core_y0 + core_h, 3))
    if core_h < blocked_h + ROW_HEIGHT:
        raise SystemExit("outline.py: the core is lower than the macro stack")

    Path(args.mk).write_text(
        "export DIE_AREA = 0 0 %g %g\n" % (args.width, die_h)
        + "export CORE_AREA = %g %g %g %g\n" % core)
    figures = {
        "cells": cells, "flops": flops, "macros": macro_count,
        "synth_area_um2": round(synth_area, 1), "scan_area_um2": round(scan_area, 1),
        "planned_area_um2": round(planned, 1), "blocked_um2": round(blocked, 1),
        "die_um": [args.width, die_h], "core_um": list(core),
        "outline_mm2": round(args.width * die_h / 1e6, 4),
        "utilisation_pct": args.utilisation,
    }
    Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    print(json.dumps(figures))


if __name__ == "__main__":
    main()
