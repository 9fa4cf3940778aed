#!/usr/bin/env python3
"""Top outline from the synthesized cells, the partitions and the store banks."""
import argparse
import json
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from outline import SCAN_TWINS, ROW_HEIGHT, SITE_WIDTH, cell_usage, lef_size, liberty_areas, snap  # noqa: E402

BANKS_PER_BLOCK_ROW = 2
BANK_ROWS = 4
PARTITIONS = 4

# Units by the region that holds them. The merged path and the configuration
# it reads sit in the strip over the partitions, the store's queues and
# groups in the bank-port channels, and the readout and AXI slave in the
# central column.
# Wires that leave the central column into one side of a bank-port channel:
# each of the group's four banks takes 64 data bits, 8 address bits and its
# three enables from the column, and the group's registered read data
# returns. Over the banks only Metal5 runs along the channel and nothing
# across it but TopMetal1, so these wires stay in the channel on its two
# horizontal layers, Metal3 and Metal5, at a 0.42 um pitch.
CHANNEL_WIRES = 4 * (64 + 8 + 3) + 64
CHANNEL_LAYERS = 2
TRACK_PITCH = 0.42

STRIP_UNITS = {"u_time", "u_merge", "u_coinc", "u_dirsum", "u_packer", "u_throttle", "u_regs",
               "part_offset_q", "u_rst_part0", "u_rst_part1", "u_rst_part2", "u_rst_part3"}


def register_units(path):
    """Flops of each unit, from the register record of synthesis."""
    units = Counter()
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        source, fate = line.split("\t")[:2]
        if fate == "removed":
            continue
        name = source.split("[")[0].split(".")
        if name[0] == "u_store":
            units["u_store.u_readout" if name[1] == "u_readout" else "u_store"] += 1
        else:
            units[name[0]] += 1
    return units


def union_area(boxes):
    """Area covered by a set of (x0, y0, x1, y1) boxes."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell usage report of synthesis")
    parser.add_argument("--registers", required=True, help="register record of synthesis")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--part", default="hag_part")
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--utilisation", type=float, required=True, help="target in percent")
    parser.add_argument("--growth", type=float, required=True, help="buffers of placement, in percent")
    parser.add_argument("--part-gap", type=float, required=True, help="channel between partitions")
    parser.add_argument("--part-halo", type=float, required=True, help="halo on the partitions' pin edges")
    parser.add_argument("--bank-halo", type=float, required=True, help="halo on the banks' pin edges")
    parser.add_argument("--edge-halo", type=float, required=True, help="halo on the banks' other edges")
    parser.add_argument("--adc-rows", type=int, required=True, help="rows under the partitions")
    parser.add_argument("--wire-fill", type=float, default=0.6,
                        help="share of the channel's tracks that its wires may take")
    parser.add_argument("--channel-wires", type=int, nargs=2, default=(CHANNEL_WIRES, CHANNEL_WIRES),
                        metavar=("SOUTH", "NORTH"),
                        help="wires across the busiest cut of each bank-port channel")
    parser.add_argument("--band-columns", type=int, default=2, choices=(0, 1, 2),
                        help="bank columns on each side of the central column along which a wire band runs")
    parser.add_argument("--soft-bands", action="store_true", help="soft wire bands in place of hard ones")
    parser.add_argument("--margin", type=float, nargs=2, default=(4.8, 3.78), metavar=("X", "Y"))
    parser.add_argument("--limit", type=float, default=7.0, help="outline limit in mm2")
    parser.add_argument("--mk", required=True, help="make include to write")
    parser.add_argument("--json", required=True, help="figures to write")
    args = parser.parse_args()

    # CELL AREA
    areas = liberty_areas(args.liberty)
    usage = cell_usage(args.cells)
    usage.pop(args.part, None)
    usage.pop(args.bank, None)
    cells = sum(count for count, _ in usage.values())
    flops = sum(usage[name][0] for name in usage if name in SCAN_TWINS)
    synth_area = sum(area for _, area in usage.values())
    scan_area = sum((areas[SCAN_TWINS[name]] - areas[name]) * usage[name][0]
                    for name in usage if name in SCAN_TWINS)
    planned = (synth_area + scan_area) * (1 + args.growth / 100)
    placeable = planned / (args.utilisation / 100)

    units = register_units(args.registers)
    strip_flops = sum(count for unit, count in units.items() if unit in STRIP_UNITS)
    strip_share = strip_flops / sum(units.values())

    # WIDTH
    # The partition row sets the width, and the banks leave the central
    # column between the two blocks.
    part_w, part_h = lef_size(args.part_lef, args.part)
    bank_w, bank_h = lef_size(args.bank_lef, args.bank)
    margin_x, margin_y = args.margin
    gap = snap(part_w + args.part_gap, SITE_WIDTH, up=False) - part_w
    row_w = PARTITIONS * part_w + (PARTITIONS - 1) * gap
    core_w = snap(row_w, SITE_WIDTH)
    column_w = core_w - 2 * BANKS_PER_BLOCK_ROW * bank_w
    if column_w < 2 * args.edge_halo + 50:
        raise SystemExit("hag_outline.py: no central column between the bank blocks")

    # HEIGHT
    # From the south: the ADC rows, the partitions and their halo, the strip
    # for the merged path, then the store of four bank rows with a bank-port
    # channel inside each pair. The strip takes the strip units' share of
    # the placeable area less the ADC rows; the channels and the column take
    # the rest.
    adc_h = args.adc_rows * ROW_HEIGHT
    adc_free = core_w * (adc_h - args.part_halo)
    strip_h = snap((strip_share * placeable - adc_free) / core_w, ROW_HEIGHT)
    store_share = (1 - strip_share) * placeable
    # The pin edges face each other across a channel and keep the full halo.
    # The pairs meet at edges without pins, each with the edge halo.
    halo = args.bank_halo
    edge = args.edge_halo
    pair_gap = 2 * edge
    fixed_store_h = BANK_ROWS * bank_h + pair_gap
    blocks_w = 2 * BANKS_PER_BLOCK_ROW * bank_w
    # column * (fixed + 2c) + blocks * 2 * (c - 2 halo) = store share
    channel_h = (store_share - (column_w - 2 * edge) * fixed_store_h + blocks_w * 4 * halo) \
        / (2 * (column_w - 2 * edge) + 2 * blocks_w)
    channel_h = snap(max(channel_h, 4 * halo + 10 * ROW_HEIGHT), ROW_HEIGHT)
    # Each channel is at least as high as its wires need. Rows above the
    # height that the area gives are kept free of cells in its middle, as a
    # wire band, so that the logic keeps its share.
    area_h = channel_h
    wire_h = [snap(wires * TRACK_PITCH / (CHANNEL_LAYERS * args.wire_fill), ROW_HEIGHT)
              for wires in args.channel_wires]
    band_h = [max(0.0, height - area_h) for height in wire_h]
    channel_h = [max(area_h, height) for height in wire_h]
    store_h = fixed_store_h + sum(channel_h)
    # The band runs only along the inner columns, where the wires of all four
    # banks pass. The outer columns' stretch of channel takes cells in full,
    # and the strip gives up as much area.
    if args.band_columns < BANKS_PER_BLOCK_ROW:
        open_area = sum(band_h) * (BANKS_PER_BLOCK_ROW - args.band_columns) * 2 * bank_w
        strip_h = snap((strip_share * placeable - adc_free - open_area) / core_w, ROW_HEIGHT)
    if args.band_columns == 0:
        band_h = [0.0, 0.0]
    core_h = snap(adc_h + part_h + args.part_halo + strip_h + store_h, ROW_HEIGHT)
    die_w = round(core_w + 2 * margin_x, 3)
    die_h = round(core_h + 2 * margin_y, 3)

    # BLOCKED AREA
    # The same boxes that the macro script places, with their halos, cut by
    # the core.
    core = (margin_x, margin_y, margin_x + core_w, margin_y + core_h)
    boxes = []
    part_y = core[1] + adc_h
    for index in range(PARTITIONS):
        x = core[0] + index * (part_w + gap)
        boxes.append((x - gap / 2, part_y - args.part_halo, x + part_w + gap / 2,
                      part_y + part_h + args.part_halo))
    store_y = part_y + part_h + args.part_halo + strip_h
    rows = [store_y, store_y + bank_h + channel_h[0],
            store_y + 2 * bank_h + channel_h[0] + pair_gap,
            store_y + 3 * bank_h + sum(channel_h) + pair_gap]
    columns = [core[0], core[0] + bank_w, core[2] - 2 * bank_w, core[2] - bank_w]
    for index, y in enumerate(rows):
        south, north = (edge, halo) if index % 2 == 0 else (halo, edge)
        for x in columns:
            boxes.append((x - edge, y - south, x + bank_w + edge, y + bank_h + north))
    inner_x = (columns[1] + bank_w, columns[2])
    length = args.band_columns * bank_w
    for y, channel, band in zip(rows[0::2], channel_h, band_h):
        band_y = y + bank_h + (channel - band) / 2
        if band > 0 and length > 0 and not args.soft_bands:
            boxes.append((inner_x[0] - length, band_y, inner_x[0], band_y + band))
            boxes.append((inner_x[1], band_y, inner_x[1] + length, band_y + band))
    clipped = [(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3]))
               for b in boxes]
    blocked = union_area(clipped)
    free = core_w * core_h - blocked
    utilisation = 100 * planned / free

    Path(args.mk).write_text(
        "export DIE_AREA = 0 0 %g %g\n" % (die_w, die_h)
        + "export CORE_AREA = %g %g %g %g\n" % tuple(round(v, 3) for v in core)
        + "export HAG_ADC_ROWS = %d\n" % args.adc_rows
        + "export HAG_PART_GAP = %g\n" % args.part_gap
        + "export HAG_PART_HALO = %g\n" % args.part_halo
        + "export HAG_STRIP = %g\n" % round(strip_h, 3)
        + "export HAG_BANK_CHANNEL = %s\n" % " ".join("%g" % round(h, 3) for h in channel_h)
        + "export HAG_BANK_HALO = %g\n" % halo
        + "export HAG_BANK_EDGE_HALO = %g\n" % edge
        + "export HAG_WIRE_BAND = %s\n" % " ".join("%g" % round(h, 3) for h in band_h)
        + "export HAG_BAND_COLUMNS = %d\n" % args.band_columns
        + "export HAG_BAND_SOFT = %d\n" % args.soft_bands)
    outline = die_w * die_h / 1e6
    figures = {
        "cells": cells, "flops": flops,
        "synth_area_um2": round(synth_area, 1), "scan_area_um2": round(scan_area, 1),
        "planned_area_um2": round(planned, 1), "placeable_needed_um2": round(placeable, 1),
        "strip_flop_share": round(strip_share, 3), "unit_flops": dict(units.most_common()),
        "partition_um": [part_w, part_h], "partition_gap_um": round(gap, 3), "bank_um": [bank_w, bank_h],
        "column_um": round(column_w, 3), "adc_strip_um": round(adc_h, 3),
        "strip_um": round(strip_h, 3), "bank_channel_um": [round(h, 3) for h in channel_h],
        "channel_wires": list(args.channel_wires), "wire_band_um": [round(h, 3) for h in band_h],
        "die_um": [die_w, die_h], "core_um": [round(v, 3) for v in core],
        "blocked_um2": round(blocked, 1), "free_um2": round(free, 1),
        "utilisation_pct": round(utilisation, 1),
        "outline_mm2": round(outline, 4), "over_limit_mm2": round(max(0.0, outline - args.limit), 4),
    }
    Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    print(json.dumps({key: value for key, value in figures.items() if key != "unit_flops"}))


if __name__ == "__main__":
    main()
