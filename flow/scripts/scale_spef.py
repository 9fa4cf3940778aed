#!/usr/bin/env python3
"""Copy of a SPEF file with every capacitance scaled by a factor."""
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    with open(source) as read, open(target, "w") as write:
        for line in read:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    line = "%s %s %.6g\n" % (words[0], words[1], float(words[2]) * factor)
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = "%.6g" % (float(words[-1]) * factor)
                line = " ".join(words) + "\n"
            write.write(line)


if __name__ == "__main__":
    main()
