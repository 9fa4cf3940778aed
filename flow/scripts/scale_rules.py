#!/usr/bin/env python3
"""Copy of OpenRCX extraction rules with every capacitance scaled by a factor.

Each row of a capacitance table (OVER, UNDER, OVERUNDER, DIAGUNDER) holds the
spacing, the coupling and the fringe capacitance per micron and the
resistance; the two capacitances are scaled. Resistance tables (RESOVER) and
every other line are copied as they are. A table row that does not have four
numbers stops the copy.
"""
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    kind = None
    rows = 0
    scaled = 0
    with open(source) as read, open(target, "w") as write:
        for line in read:
            words = line.split()
            if words and words[0] == "Metal" and len(words) >= 3:
                kind = words[2]
                rows = 0
            elif words and words[0] == "DIST" and kind is not None:
                rows = int(words[2])
            elif rows > 0:
                if len(words) != 4:
                    sys.exit("scale_rules: table row of %d fields: %s" % (len(words), line.strip()))
                rows -= 1
                if kind != "RESOVER":
                    words[1] = "%.6g" % (float(words[1]) * factor)
                    words[2] = "%.6g" % (float(words[2]) * factor)
                    line = " ".join(words) + "\n"
                    scaled += 1
            write.write(line)
    if scaled == 0:
        sys.exit("scale_rules: no capacitance row in %s" % source)
    print("scale_rules: %d rows scaled by %g" % (scaled, factor))


if __name__ == "__main__":
    main()
