#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

from layout_files import LayoutError, place, read_def, read_macros, read_tech, verdict

LAYER = "TopMetal2"
GDS_LAYER = (134, 0)
GDS_INDUCTOR = (27, 0)
WIDE = 5.0                               # um, lines wider than this
SPACE = 5.0                              # um, least space to such a line
RUN = 50.0                               # um, over a parallel run longer than this
DBU = 0.001


def region_from_def(path, tech_lef, lefs):
    tech = read_tech(tech_lef)
    if LAYER not in tech.layers:
        raise LayoutError(f"the technology LEF has no layer {LAYER}")
    macros = read_macros(lefs)
    design = read_def(path, tech, layers={LAYER}, masters=set(macros), regular=True)
    region = db.Region()
    for _, _, x1, y1, x2, y2 in design.wires:
        region.insert(db.Box(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU)))
    for name, (master, x, y, orient) in design.components.items():
        macro = macros[master]
        ox, oy = macro["origin"]
        for shapes in macro["pins"].values():
            for layer, x1, y1, x2, y2 in shapes:
                if layer == LAYER:
                    box = place((x1 + ox, y1 + oy, x2 + ox, y2 + oy), x, y, orient, macro["size"])
                    region.insert(db.Box(*(round(value / DBU) for value in box)))
    return region


def region_from_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise LayoutError(f"{path} has {len(tops)} top cells")
    scale = layout.dbu / DBU
    metal = db.Region(tops[0].begin_shapes_rec(layout.layer(*GDS_LAYER)))
    inductor = db.Region(tops[0].begin_shapes_rec(layout.layer(*GDS_INDUCTOR)))
    # The rule leaves inductors out.
    return (metal - inductor).transformed(db.ICplxTrans(scale))


def line_width(polygon):
    """The width of a merged shape: its narrow side, or the widest part that survives shrinking."""
    if polygon.is_box():
        box = polygon.bbox()
        return min(box.width(), box.height())
    low, high = 0, min(polygon.bbox().width(), polygon.bbox().height())
    shape = db.Region(polygon)
    while high - low > 1:
        middle = (low + high) // 2
        if shape.sized(-(middle // 2)).is_empty():
            high = middle
        else:
            low = middle
    return low


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) on a layout")
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--gds")
    parser.add_argument("--tech-lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--key", default="tm2_spacing")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        if args.gds:
            source = args.gds
            region = region_from_gds(args.gds)
        elif args.layout and args.tech_lef:
            source = args.layout
            region = region_from_def(args.layout, args.tech_lef, args.lef)
        else:
            raise LayoutError("give --gds, or --def with --tech-lef")
        region.merge()
        if region.is_empty():
            raise LayoutError(f"no {LAYER} shape in {source}")
        half = round(WIDE / 2 / DBU)
        wide = region.sized(-half).sized(half)
        run = round(RUN / DBU) + 1
        faults = region.separation_check(wide, round(SPACE / DBU), min_projection=run)
        near = region.space_check(round(4 * RUN / DBU), min_projection=run)
        widths = sorted((line_width(polygon) for polygon in region.each()), reverse=True)
    except (LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"{LAYER} spacing {args.name}: FAIL, cannot run: {error}")
        return 1

    print(f"{LAYER} spacing {args.name}: {region.count():,} shapes in {source}")
    print(f"widest line {widths[0] * DBU:.2f} um, {sum(w * DBU > WIDE for w in widths)} wider than {WIDE:g} um")
    if near.is_empty():
        print(f"no two shapes run side by side for more than {RUN:g} um within {4 * RUN:g} um")
    else:
        print(f"least space over a parallel run of more than {RUN:g} um: "
              f"{min(pair.distance() for pair in near.each()) * DBU:.2f} um")
    for pair in list(faults.each())[:10]:
        box = pair.bbox()
        print(f"  {pair.distance() * DBU:.2f} um at ({box.left * DBU:.2f}, {box.bottom * DBU:.2f}) "
              f"to ({box.right * DBU:.2f}, {box.top * DBU:.2f})")
    word, status = verdict(args.key, faults.is_empty(), args.pending)
    print(f"{LAYER} spacing {args.name}: {faults.count()} places under {SPACE:g} um beside a line wider "
          f"than {WIDE:g} um: {word}")
    return status


if __name__ == "__main__":
    sys.exit(main())
