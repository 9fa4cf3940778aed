import argparse
import re
import sys

PHYSICAL = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")


def macro_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
                macro = None
    return classes


def components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                cells[match[1]] = match[2]
    return cells


def main():
    parser = argparse.ArgumentParser(description="Cells of a layout that an earlier layout lacks, by name.")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    classes = macro_classes(args.lef)
    start = components(args.start)
    added = {name: master for name, master in components(args.eco).items() if name not in start}

    # The fill and antenna diodes that the ECO placed carry no logic, so
    # they are left out.
    physical = sorted(name for name, master in added.items() if classes.get(master, "").startswith(PHYSICAL))
    cells = sorted(name for name in added if name not in physical)
    if not cells:
        sys.exit("eco_new_cells: no new cells")
    open(args.out, "w").write("".join(f"{name} {added[name]}\n" for name in cells))
    print(f"eco_new_cells: {len(cells)} new cells, {len(physical)} new fill and antenna cells left out")


if __name__ == "__main__":
    main()
