#!/usr/bin/env python3
"""Routed wires across each edge of the central column in the bank-port channels."""
import argparse
import sys
from collections import defaultdict

CHANNEL_LAYERS = ("Metal3", "Metal5")


def read_def(path, bank):
    """Bank boxes and the horizontal channel-layer segments of each net."""
    units = 1000.0
    banks = []
    segments = defaultdict(list)
    section = None
    net = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-" and words[2] == bank:
                place = line.index("(")
                x, y = line[place + 1:line.index(")", place)].split()
                orient = line[line.index(")", place) + 1:].split()[0]
                banks.append((float(x) / units, float(y) / units, orient))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    layer = None
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                        layer = words[index + 1]
                        last = None
                        index += 2
                        continue
                    if word == "(" and layer is not None and index + 2 < len(words):
                        x, y = words[index + 1], words[index + 2]
                        point = (last[0] if x == "*" else float(x) / units,
                                 last[1] if y == "*" else float(y) / units)
                        if layer in CHANNEL_LAYERS and last is not None \
                                and point[1] == last[1] and point[0] != last[0]:
                            segments[net].append((min(point[0], last[0]), max(point[0], last[0]), point[1]))
                        last = point
                        index = words.index(")", index) + 1
                        continue
                    index += 1
    return banks, segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--bank", required=True, help="bank macro name")
    parser.add_argument("--bank-size", type=float, nargs=2, required=True, metavar=("W", "H"))
    args = parser.parse_args()

    banks, segments = read_def(args.def_file, args.bank)
    if len(banks) != 16:
        sys.exit("channel_wires.py: %d banks in %s, expected 16" % (len(banks), args.def_file))
    if not segments:
        sys.exit("channel_wires.py: no routed wire on %s" % "/".join(CHANNEL_LAYERS))
    width, height = args.bank_size
    xs = sorted({x for x, _, _ in banks})
    rows = sorted({y for _, y, _ in banks})
    if len(xs) != 4 or len(rows) != 4:
        sys.exit("channel_wires.py: banks not in four columns and four rows")

    # The central column lies between the second and third bank columns.
    edges = {"west": xs[1] + width, "east": xs[2]}
    channels = {"south": (rows[0] + height, rows[1]), "north": (rows[2] + height, rows[3])}
    for channel, (low, high) in channels.items():
        for side, x in edges.items():
            nets = {net for net, spans in segments.items()
                    if any(left < x < right and low < y < high for left, right, y in spans)}
            print("%s channel, %s edge at x %.2f um, y %.2f to %.2f um: %d wires"
                  % (channel, side, x, low, high, len(nets)))


if __name__ == "__main__":
    main()
