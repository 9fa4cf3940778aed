#!/usr/bin/env python3
"""Holds a placed DEF and its flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# TARGETS
# Utilisation is standard-cell area over the core less macros, hard blocks,
# their halos and the hard placement blockages, and must reach the target. Pin groups name the die edge of each interface. The
# partition's chains are of equal length; the top's follow its clock trees,
# each near 1,200 flops.
TARGETS = {
    "hag_part": {
        "utilisation_pct": 62.0,
        "chains": 4,
        "longest_chain": None,
        "sides": {
            "south": ["adc_i*"],
            "north": ["time_i*", "thr_offset_i*", "hit_*", "cfg_*", "rst_done_o",
                      "clk_i", "rst_ni", "scan_*", "test_mode_i"],
        },
        "lanes": {"bus": "adc_i", "lanes": 8, "bits": 10},
        "paired_macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
        "north_macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
    },
    "hag": {
        "utilisation_pct": 60.0,
        "chains": 8,
        "longest_chain": 1500,
        "sides": {
            "south": ["adc_i*"],
            "west": ["time_i*", "time_slice_i"],
            "north": ["ro_*", "axi_*", "clk_i", "clk_axi_i", "rst_ni", "rst_axi_ni",
                      "scan_*", "test_mode_i"],
        },
        "lanes": None,
        "partition_gap_um": 40.0,
        "paired_macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
        "north_macros": [],
    },
}
EXCLUDED_CELLS = ["sg13g2_fill_*", "sg13g2_decap_*"]
BUFFERS = ["sg13g2_buf_*", "sg13g2_dlygate*"]


# READERS
def read_lefs(paths):
    """Layers in routing order, site sizes, and each macro's class, size and pins."""
    layers, sites, macros = [], {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                layers.append(name)
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(map(float, r)) for r in re.findall(
                    r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body)]
                pins[pin] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "y": min(r[1] for r in rects) if rects else None,
                    "rects": rects,
                }
            macros[name] = {
                "class": kind.group(1) if kind else "CORE",
                "size": (float(size.group(1)), float(size.group(2))),
                "pins": pins,
            }
    return layers, sites, macros


def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [entry.split() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(
        r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)",
                      text, re.M)
    design = {"name": re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1), "die": die,
              "rows": rows, "unit": unit, "components": {}, "pins": {}, "nets": {}, "blockages": []}
    for entry in def_section(text, "BLOCKAGES"):
        if entry[1] == "PLACEMENT" and "SOFT" not in entry and "PARTIAL" not in entry:
            corners = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(entry))
            (x0, y0), (x1, y1) = [(float(x) / unit, float(y) / unit) for x, y in corners[:2]]
            design["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    for entry in def_section(text, "COMPONENTS"):
        place = next((i for i, token in enumerate(entry) if token in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        location = None
        if place is not None:
            location = (float(entry[place + 2]) / unit, float(entry[place + 3]) / unit, entry[place + 5])
        design["components"][entry[1]] = {"master": entry[2], "location": location}
    for entry in def_section(text, "PINS"):
        layer = entry[entry.index("LAYER") + 1] if "LAYER" in entry else None
        place = next((i for i, token in enumerate(entry) if token in ("PLACED", "FIXED")), None)
        location = (float(entry[place + 2]) / unit, float(entry[place + 3]) / unit) if place else None
        net = entry[entry.index("NET") + 1] if "NET" in entry else None
        design["pins"][entry[1]] = {"layer": layer, "location": location, "net": net,
                                    "direction": entry[entry.index("DIRECTION") + 1] if "DIRECTION" in entry else None}
    for entry in def_section(text, "NETS"):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(entry[2:]).split("+")[0])
        wired = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", " ".join(entry)))
        design["nets"][entry[1]] = {"connections": connections, "layers": wired}
    return design


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# GEOMETRY
def component_box(component, macros):
    x, y, orient = component["location"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# CHECKS
class Report:
    def __init__(self, pending=()):
        self.failures = 0
        self.pending = set(pending)

    def result(self, rule, ok, detail, key=None):
        if not ok and key in self.pending:
            print("PENDING %s: %s (signoff/pending lists %s)" % (rule, detail, key))
            return
        print("%s %s: %s" % ("PASS" if ok else "FAIL", rule, detail))
        self.failures += 0 if ok else 1


def read_pending(path):
    """Keys of the open items, the first word of each row."""
    if not path or not Path(path).exists():
        return set()
    rows = [line.split() for line in Path(path).read_text().splitlines()]
    return {row[0] for row in rows if row and not row[0].startswith("#")}


def core_box(design, sites):
    """Bounding box of the rows, which is the core."""
    unit = design["unit"]
    boxes = []
    for site, x, y, count, step in design["rows"]:
        width, height = sites[site]
        x, y = float(x) / unit, float(y) / unit
        boxes.append((x, y, x + int(count) * max(float(step) / unit, width), y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


EDGES = ("west", "south", "east", "north")


def pin_edges(master):
    """Edges of a macro, as drawn, that its signal pins touch."""
    width, height = master["size"]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            for edge, distance in zip(EDGES, (x0, y0, width - x1, height - y1)):
                if distance < 0.5:
                    edges.add(edge)
    return edges


def placed_edges(edges, orient):
    """Drawn edges after a placement orientation: FS mirrors in y, FN in x, S turns by 180."""
    flip = {"FS": {"south": "north", "north": "south"}, "FN": {"west": "east", "east": "west"},
            "S": {"south": "north", "north": "south", "west": "east", "east": "west"}}.get(orient, {})
    return {flip.get(edge, edge) for edge in edges}


def halo_box(component, macros, halos):
    """A macro's box grown by the pin halo on its pin edges and the edge halo elsewhere."""
    x0, y0, x1, y1 = component_box(component, macros)
    master = macros[component["master"]]
    edges = placed_edges(pin_edges(master), component["location"][2])
    pin_halo, edge_halo = halos
    grow = {edge: pin_halo if edge in edges else edge_halo for edge in EDGES}
    return (x0 - grow["west"], y0 - grow["south"], x1 + grow["east"], y1 + grow["north"])


def macro_components(design, macros):
    return [c for c in design["components"].values()
            if macros[c["master"]]["class"] == "BLOCK" and c["location"]]


def check_utilisation(report, design, macros, core, target, halos):
    blocked = [halo_box(c, macros, halos) for c in macro_components(design, macros)]
    blocked += design["blockages"]
    blocked = [(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3]))
               for b in blocked if min(b[2], core[2]) > max(b[0], core[0]) and min(b[3], core[3]) > max(b[1], core[1])]
    cells = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                for c in design["components"].values()
                if macros[c["master"]]["class"] != "BLOCK" and not matches(c["master"], EXCLUDED_CELLS))
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    utilisation = 100.0 * cells / free
    report.result("utilisation", utilisation >= target,
                  "%.1f%% of %.0f um2 free core (target %.0f%% or more)" % (utilisation, free, target),
                  key="%s.utilisation" % design["name"])


def check_halos(report, design, macros, halos):
    keepouts = [halo_box(c, macros, halos) for c in macro_components(design, macros)]
    inside = [name for name, c in design["components"].items()
              if macros[c["master"]]["class"] != "BLOCK" and c["location"]
              and any(overlap(component_box(c, macros), box) for box in keepouts)]
    report.result("halo", not inside, "%d cells inside macro halos of %g um on pin edges and %g um elsewhere%s" % (
        len(inside), halos[0], halos[1], (", such as " + inside[0]) if inside else ""))


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pin_sides(report, design, core, sides, lanes):
    wrong, unplanned = [], []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        base = name.split("[")[0]
        planned = [side for side, patterns in sides.items() if matches(base, patterns)]
        if not planned:
            unplanned.append(name)
        elif pin["location"] is None or pin_side(pin["location"], design["die"]) != planned[0]:
            wrong.append(name)
    report.result("pin sides", not wrong and not unplanned, "%d pins off their planned edge%s, %d with no plan%s" % (
        len(wrong), (" (" + wrong[0] + ")") if wrong else "", len(unplanned),
        (" (" + unplanned[0] + ")") if unplanned else ""))
    if lanes:
        lane_width = (core[2] - core[0]) / lanes["lanes"]
        misplaced = []
        for name, pin in design["pins"].items():
            match = re.fullmatch(r"%s\[(\d+)\]" % lanes["bus"], name)
            if match and pin["location"]:
                lane = int(match.group(1)) // lanes["bits"]
                if int((pin["location"][0] - core[0] + 1e-6) // lane_width) != lane:
                    misplaced.append(name)
        report.result("lane order", not misplaced, "%d %s pins outside their lane's stretch%s" % (
            len(misplaced), lanes["bus"], (" (" + misplaced[0] + ")") if misplaced else ""))


def pin_edge(master, orient):
    """Edge that the signal pins of a macro face, after its orientation."""
    ys = [p["y"] for p in master["pins"].values() if p["use"] == "SIGNAL" and p["y"] is not None]
    drawn = "south" if sum(ys) / len(ys) < master["size"][1] / 2 else "north"
    flipped = orient in ("FS", "S")
    return {"south": "north", "north": "south"}[drawn] if flipped else drawn


def check_macros(report, design, macros, core, paired_macros, north_macros):
    placed = [(name, c) for name, c in design["components"].items() if c["master"] in paired_macros]
    columns = {}
    for name, c in placed:
        columns.setdefault(round(c["location"][0], 1), []).append((c["location"][1], name, c))
    problems = []
    for column in columns.values():
        column.sort()
        if len(column) % 2:
            problems.append("%s has no partner across a channel" % column[-1][1])
            continue
        for (_, low, low_c), (_, high, high_c) in zip(column[0::2], column[1::2]):
            if (pin_edge(macros[low_c["master"]], low_c["location"][2]) != "north"
                    or pin_edge(macros[high_c["master"]], high_c["location"][2]) != "south"):
                problems.append("%s and %s do not face each other" % (low, high))
    stack = [component_box(c, macros)[3] for _, c in placed if c["master"] in north_macros]
    if north_macros and (not stack or abs(max(stack) - core[3]) > 0.01):
        problems.append("the macro stack does not reach the north core edge")
    report.result("macros", not problems and placed, "; ".join(problems) if problems else
                  "%d macros in %d columns, pin edges facing in pairs" % (len(placed), len(columns)))


def check_partition_gaps(report, design, macros, widest):
    """Plain channels between neighbouring partitions in the row."""
    boxes = sorted(component_box(c, macros) for c in design["components"].values()
                   if c["master"] == "hag_part")
    if len(boxes) < 2:
        report.result("partition channels", False, "%d partitions placed" % len(boxes))
        return
    gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    report.result("partition channels", all(0 <= gap <= widest for gap in gaps),
                  "gaps of %s um (at most %.0f)" % ("/".join("%.2f" % gap for gap in gaps), widest))


def check_layers(report, design, layers, settings, top_layer):
    rank = {name: index for index, name in enumerate(layers)}
    problems = []
    setting = settings.get("MAX_ROUTING_LAYER")
    if setting not in rank:
        problems.append("MAX_ROUTING_LAYER is %s" % setting)
    elif rank[setting] > rank[top_layer]:
        problems.append("MAX_ROUTING_LAYER %s is above %s" % (setting, top_layer))
    for name, pin in design["pins"].items():
        if pin["net"] not in ("VDD", "VSS") and pin["layer"] and rank.get(pin["layer"], 99) > rank[top_layer]:
            problems.append("pin %s on %s" % (name, pin["layer"]))
    for name, net in design["nets"].items():
        above = [layer for layer in net["layers"] if rank.get(layer, -1) > rank[top_layer]]
        if above:
            problems.append("net %s on %s" % (name, above[0]))
    report.result("routing layers", not problems, "; ".join(problems[:3]) if problems else
                  "signals and pins on %s and below" % top_layer)


def check_scan(report, design, macros, chains, first, longest, excluded, chains_too=True):
    masters = design["components"]
    is_flop = lambda m: {"CLK", "D", "Q"} <= set(macros[m]["pins"])
    flops = [n for n, c in masters.items() if is_flop(c["master"]) and not matches(n, excluded)]
    plain = [n for n in flops if "SCD" not in macros[masters[n]["master"]]["pins"]]
    report.result("scan flops", not plain and flops, "%d scan flops, %d plain%s" % (
        len(flops) - len(plain), len(plain), (" (" + plain[0] + ")") if plain else ""))
    if not chains_too:
        return

    # Nets by their loads and drivers, then each chain from its input port.
    loads, driver = {}, {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net_name] = ("PIN", pin)
                else:
                    loads.setdefault(net_name, []).append(("PIN", pin))
            elif macros[masters[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net_name] = (inst, pin)
            else:
                loads.setdefault(net_name, []).append((inst, pin))
    pin_net = {(inst, pin): net for net, n in design["nets"].items() for inst, pin in n["connections"]}

    def next_stops(net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((inst, pin))
                elif matches(masters[inst]["master"], BUFFERS):
                    out = next(p for p, d in macros[masters[inst]["master"]]["pins"].items() if d["direction"] == "OUTPUT")
                    if (inst, out) in pin_net:
                        stack.append(pin_net[(inst, out)])
        return found

    lengths, problems, visited = [], [], set()
    for chain in range(first, first + chains):
        port = "scan_in_i[%d]" % chain
        net = design["pins"].get(port, {}).get("net")
        length, last = 0, None
        while net is not None:
            stops = next_stops(net)
            scan_stops = [s for s in stops if s[0] != "PIN"]
            if len(scan_stops) != 1:
                if not scan_stops and ("PIN", "scan_out_o[%d]" % chain) in stops and length:
                    break
                problems.append("chain %d forks or stops after %d flops" % (chain, length))
                break
            inst = scan_stops[0][0]
            if inst in visited:
                problems.append("chain %d loops at %s" % (chain, inst))
                break
            visited.add(inst)
            length, last = length + 1, inst
            net = pin_net.get((inst, "Q"))
        lengths.append(length)
        if last and matches(last, excluded):
            problems.append("chain %d ends on the synchroniser stage %s" % (chain, last))
    missing = len(flops) - len(visited)
    if missing:
        problems.append("%d scan flops in no chain" % missing)
    if longest is None and lengths and max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
        problems.append("lengths %s differ" % lengths)
    if longest is not None and max(lengths) > longest:
        problems.append("a chain of %d flops, over %d" % (max(lengths), longest))
    report.result("scan chains", not problems, "; ".join(problems) if problems else
                  "%d chains of %s flops" % (chains, "/".join(map(str, lengths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--limits", required=True, help="the level's locked sign-off limits")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--pending", default="signoff/pending", help="open items that may fail")
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout, whose scan flops the rule checks but not their chains")
    args = parser.parse_args()

    layers, sites, macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    limits = tomllib.loads(Path(args.limits).read_text())
    if design["name"] not in TARGETS:
        sys.exit("check_floorplan.py: no targets for the design %s" % design["name"])
    targets = TARGETS[design["name"]]
    unknown = {c["master"] for c in design["components"].values()} - set(macros)
    if unknown:
        sys.exit("check_floorplan.py: no LEF for %s" % ", ".join(sorted(unknown)))
    pin_halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    halos = (pin_halo, float(settings.get("MACRO_EDGE_HALO", pin_halo)))
    excluded = settings.get("SCAN_EXCLUDE", "").split()

    if not design["rows"]:
        sys.exit("check_floorplan.py: the DEF has no rows")
    core = core_box(design, sites)

    report = Report(read_pending(args.pending))
    if targets.get("partition_gap_um"):
        check_partition_gaps(report, design, macros, targets["partition_gap_um"])
    check_utilisation(report, design, macros, core, targets["utilisation_pct"], halos)
    check_halos(report, design, macros, halos)
    check_pin_sides(report, design, core, targets["sides"], targets["lanes"])
    check_macros(report, design, macros, core, targets["paired_macros"], targets["north_macros"])
    check_layers(report, design, layers, settings, limits["routing"]["top_layer"])
    chains = int(settings.get("SCAN_CHAINS", "0"))
    if chains != targets["chains"]:
        report.result("scan chains", False, "SCAN_CHAINS is %d, the plan has %d" % (chains, targets["chains"]))
    else:
        first = int(settings.get("SCAN_FIRST_CHAIN", "0"))
        check_scan(report, design, macros, chains, first, targets["longest_chain"], excluded,
                   chains_too=not args.routed)
    if args.routed:
        print("NOTE scan chains: not traced in a routed layout, where repair buffers share the scan links;"
              " the scan shift simulation traces them in its netlist")
    print("%s: %d rules failed" % (design["name"], report.failures))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
