#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import LayoutError, place, read_def, read_macros, read_tech, verdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0                            # um, side of the search grid
SLACK = 0.002                            # um, rounding of the node coordinates
VIA_REACH = 10.0                         # um, farthest node that a via is joined to


class Index:
    """Rectangles by layer on a coarse grid, for point queries."""

    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, layer, rect, item):
        x1, y1, x2, y2 = rect
        for i in range(math.floor((x1 - SLACK) / BUCKET), math.floor((x2 + SLACK) / BUCKET) + 1):
            for j in range(math.floor((y1 - SLACK) / BUCKET), math.floor((y2 + SLACK) / BUCKET) + 1):
                self.cells[layer, i, j].append((rect, item))

    def near(self, layer, x, y, radius):
        """Items within radius of a point, with their distance, nearest first."""
        found = {}
        for i in range(math.floor((x - radius) / BUCKET), math.floor((x + radius) / BUCKET) + 1):
            for j in range(math.floor((y - radius) / BUCKET), math.floor((y + radius) / BUCKET) + 1):
                for rect, item in self.cells.get((layer, i, j), ()):
                    gap = math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))
                    if gap <= radius:
                        found[id(item)] = (gap, item)
        return sorted(found.values(), key=lambda entry: entry[0])

    def at(self, layer, x, y):
        found = []
        for rect, item in self.cells.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), ()):
            if rect[0] - SLACK <= x <= rect[2] + SLACK and rect[1] - SLACK <= y <= rect[3] + SLACK:
                found.append((rect, item))
        return found


def net_shapes(design, macros, net, tech):
    """Wires of the net, the supply pins of the instances that it joins, and its vias."""
    wires = Index()
    count = 0
    for owner, layer, *rect in design.wires:
        if owner == net:
            wires.add(layer, tuple(rect), "wire")
            count += 1
    joined = design.connections.get(net, [])
    for name, (master, x, y, orient) in design.components.items():
        macro = macros[master]
        kind = "cell" if macro["class"] == "CORE" else "block"
        for pin, shapes in macro["pins"].items():
            if ("*", pin) not in joined and (name, pin) not in joined:
                continue
            ox, oy = macro["origin"]
            for layer, x1, y1, x2, y2 in shapes:
                wires.add(layer, place((x1 + ox, y1 + oy, x2 + ox, y2 + oy), x, y, orient, macro["size"]), kind)
                count += 1
    if not count:
        raise LayoutError(f"the layout has no wire of {net}")
    vias = Index()
    for owner, name, x, y in design.placed_vias:
        if owner != net:
            continue
        via = design.vias.get(name) or tech.vias.get(name)
        if via is None:
            raise LayoutError(f"via {name} of {net} is defined neither in the DEF nor in the LEF")
        if not via["cuts"]:
            raise LayoutError(f"via {name} has no cut")
        xs = [x + rect[i] for rect in via["rects"] for i in (1, 3)]
        ys = [y + rect[i] for rect in via["rects"] for i in (2, 4)]
        vias.add(via["cut_layer"], (min(xs), min(ys), max(xs), max(ys)), (name, x, y, via["cuts"]))
        # A via's metal on the layers that it joins carries current between
        # its cuts and those of the via above, where a stack of vias stands
        # on no wire of its own.
        for layer, x1, y1, x2, y2 in via["rects"]:
            if layer != via["cut_layer"]:
                wires.add(layer, (x + x1, y + y1, x + x2, y + y2), "wire")
    return wires, vias


def width_of(wires, layer, x0, y0, x1, y1):
    """The width of the wire that carries a segment across its main direction, and whether that wire is grid."""
    # The solver also joins nodes across a wide stripe or a cell's supply
    # pin at a slant. Such a segment is taken along its longer side.
    if abs(x1 - x0) >= abs(y1 - y0):
        across = lambda rect: rect[3] - rect[1]
    else:
        across = lambda rect: rect[2] - rect[0]
    start, end = wires.at(layer, x0, y0), wires.at(layer, x1, y1)
    both = [(across(rect), kind != "cell") for rect, kind in start if any(rect is other for other, _ in end)]
    # A segment that passes from one shape into another is as wide as the
    # narrower of the two where they overlap.
    joined = [(min(across(a), across(b)), "cell" not in (kind_a, kind_b)) for a, kind_a in start for b, kind_b in end
              if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]]
    found = both or joined
    if not found:
        return None, False
    grid = [width for width, on_grid in found if on_grid]
    return (max(grid), True) if grid else (max(width for width, _ in found), False)


def via_of(vias, cut, x0, y0, x1, y1):
    first, second = vias.at(cut, x0, y0), vias.at(cut, x1, y1)
    both = [item for _, item in first if any(item is other for _, other in second)]
    if both:
        return both[0]
    either = [item for _, item in second + first]
    if either:
        return min(either, key=lambda item: math.dist((item[1], item[2]), ((x0 + x1) / 2, (y0 + y1) / 2)))
    # On the top layers the solver's nodes are sparse, and a via is joined
    # to the nearest node of each layer, which can lie a few um outside it.
    gaps = {}
    for x, y in ((x0, y0), (x1, y1)):
        for gap, item in vias.near(cut, x, y, VIA_REACH):
            gaps.setdefault(id(item), [item, []])[1].append(gap)
    paired = [(sum(found), item) for item, found in gaps.values() if len(found) == 2]
    return min(paired, key=lambda entry: entry[0])[1] if paired else None


def read_rows(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise LayoutError(f"no current file: {error}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise LayoutError(f"{path}: header {header}, expected {HEADER}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise LayoutError(f"{path}:{number}: {len(row)} fields, expected 7")
            try:
                values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise LayoutError(f"{path}:{number}: unparsed number in {row}")
            if not all(math.isfinite(value) for value in values):
                raise LayoutError(f"{path}:{number}: {row}")
            rows.append((row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
    if not rows:
        raise LayoutError(f"{path}: no segment")
    return rows


def check_net(net, rows, wires, vias, tech, worst, cells, counts):
    unmatched = []
    through = defaultdict(float)
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        if layer0 == layer1:
            width, on_grid = width_of(wires, layer0, x0, y0, x1, y1)
            if width is None or width <= 0:
                unmatched.append(f"{layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            where = f"{net} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um"
            if on_grid:
                figure_at(worst, tech, layer0, 1e3 * abs(amperes) / width, where)
                counts["segments"] += 1
            else:
                figure_at(cells, tech, layer0, 1e3 * abs(amperes) / width, where)
                counts["cell segments"] += 1
            continue
        cut = tech.cut_between(layer0, layer1)
        if cut is None:
            raise LayoutError(f"{net}: no single cut layer joins {layer0} and {layer1}")
        via = via_of(vias, cut, x0, y0, x1, y1)
        if via is None:
            unmatched.append(f"{layer0} ({x0:g}, {y0:g}) to {layer1} ({x1:g}, {y1:g})")
            continue
        # The solver may split one array into several resistors, so each
        # via's current is their sum, shared by its cuts.
        through[cut, via] += abs(amperes)
    for (cut, via), amperes in through.items():
        name, x, y, cuts = via
        figure_at(worst, tech, cut, 1e3 * amperes / cuts, f"{net} {name} at ({x:g}, {y:g}), {cuts} cuts")
        counts["vias"] += 1
    if unmatched:
        raise LayoutError(f"{net}: {len(unmatched)} of {len(rows)} segments lie on no wire or via of the layout, "
                          f"such as {'; '.join(unmatched[:3])}")


def figure_at(worst, tech, layer, density, where):
    limit = tech.layers.get(layer, {}).get("current")
    if limit is None:
        raise LayoutError(f"the technology LEF gives {layer} no DCCURRENTDENSITY")
    if layer not in worst or density > worst[layer][0]:
        worst[layer] = (density, where, worst.get(layer, (0, "", 0))[2])
    if density > limit:
        density_now, place_now, over = worst[layer]
        worst[layer] = (density_now, place_now, over + 1)


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid against the technology LEF")
    parser.add_argument("--name", required=True)
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros and blocks in the layout")
    parser.add_argument("--key", required=True, help="the row of the pending file that excuses a missed bar")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        tech = read_tech(args.tech_lef)
        macros = read_macros(args.lef)
        design = read_def(args.layout, tech, nets=set(args.nets), masters=set(macros))
        worst, cells, counts = {}, {}, defaultdict(int)
        for net in args.nets:
            rows = read_rows(Path(args.ir) / f"{net}.current.csv")
            wires, vias = net_shapes(design, macros, net, tech)
            check_net(net, rows, wires, vias, tech, worst, cells, counts)
    except (LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"electromigration {args.name}: FAIL, cannot run: {error}")
        return 1

    print(f"electromigration {args.name}: {counts['segments']:,} segments and {counts['vias']:,} vias of "
          f"{', '.join(args.nets)}, from {args.ir}")
    print(f"{'layer':<10} {'limit':<13} {'worst':<14} {'share':>7} {'over':>5}  where")
    share = 0.0
    over = 0
    for layer in tech.stack():
        if layer not in worst:
            continue
        density, where, count = worst[layer]
        limit = tech.layers[layer]["current"]
        unit = "mA/cut" if tech.layers[layer]["type"] == "CUT" else "mA/um"
        print(f"{layer:<10} {limit:<6g} {unit:<6} {density:<7.4f} {unit:<6} {100 * density / limit:>6.1f}% {count:>5}  {where}")
        share = max(share, density / limit)
        over += count
    # Segments inside a standard cell's own supply pin carry that cell's
    # current alone, on metal that the library sized. They are shown, not judged.
    for layer, (density, where, _) in sorted(cells.items()):
        limit = tech.layers[layer]["current"]
        print(f"{layer:<10} cell pins, not judged: {counts['cell segments']:,} segments, worst {density:.4f} mA/um "
              f"({100 * density / limit:.1f}%), {where}")
    word, status = verdict(args.key, over == 0, args.pending)
    print(f"electromigration {args.name}: worst {100 * share:.1f}% of the limit, {over} over it: {word}")
    return status


if __name__ == "__main__":
    sys.exit(main())
