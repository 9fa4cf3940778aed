#!/usr/bin/env python3
"""Area budget of a placed or routed level: blocks, halos, channels and standard cells by kind."""
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import component_box, core_box, halo_box, read_config, read_def, read_lefs, union_area  # noqa: E402

# Cell kinds by instance name, as the flow's steps name the cells they add.
KINDS = [
    ("physical", lambda name, master: re.match(r"sg13g2_(fill|decap|antenna)", master)
     or name.startswith(("TAP_", "FILLER", "PHY_", "ANTENNA"))),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "clkload", "clk_", "cts"))),
    ("hold", lambda name, master: name.startswith("hold")),
    ("ports", lambda name, master: name.startswith(("input", "output"))),
    ("repair", lambda name, master: name.startswith(("rebuffer", "fanout", "max_cap", "max_slew", "max_length",
                                                     "split", "wire", "load_slew", "eco", "place"))),
]


def kind_of(name, master):
    for kind, test in KINDS:
        if test(name, master):
            return kind
    return "synthesis and scan"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--json", help="figures to write")
    args = parser.parse_args()

    _, sites, macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    pin_halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    halos = (pin_halo, float(settings.get("MACRO_EDGE_HALO", pin_halo)))
    core = core_box(design, sites)
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def clip(box):
        return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))

    # BLOCKS AND KEEP-OUTS
    blocks = [c for c in design["components"].values() if macros[c["master"]]["class"] == "BLOCK"]
    block_area = Counter()
    for c in blocks:
        x0, y0, x1, y1 = component_box(c, macros)
        block_area[c["master"]] += (x1 - x0) * (y1 - y0)
    macro_boxes = [clip(component_box(c, macros)) for c in blocks]
    halo_boxes = [clip(halo_box(c, macros, halos)) for c in blocks]
    blocked_boxes = [clip(box) for box in design["blockages"]]
    with_halos = union_area(macro_boxes + halo_boxes)
    everything = union_area(macro_boxes + halo_boxes + blocked_boxes)
    macro_total = union_area(macro_boxes)

    # STANDARD CELLS
    cells = Counter()
    for name, c in design["components"].items():
        master = macros[c["master"]]
        if master["class"] == "BLOCK":
            continue
        cells[kind_of(name, c["master"])] += master["size"][0] * master["size"][1]
    placed = sum(area for kind, area in cells.items() if kind != "physical")
    free = core_area - everything

    figures = {
        "die_um2": round(die_area), "margins_um2": round(die_area - core_area),
        "blocks_um2": {name: round(area) for name, area in block_area.items()},
        "halos_um2": round(with_halos - macro_total),
        "other_blockages_um2": round(everything - with_halos),
        "free_core_um2": round(free),
        "cells_um2": {kind: round(area) for kind, area in cells.items()},
        "utilisation_pct": round(100 * placed / free, 1),
    }
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    print(json.dumps(figures, indent=2))


if __name__ == "__main__":
    main()
