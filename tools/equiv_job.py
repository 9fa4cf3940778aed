import argparse
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held constant")
    parser.add_argument("--stages", help="synthesis stages folder, relative to the work folder")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--golden-x", default="free", choices=("free", "dont_care"),
                        help="what an x of the reference may stand for")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.clock:
        parser.error("at least one clock is needed")

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]

    # With several clocks the pulse guard is off, so glitches and crossings
    # go unchecked.
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    if args.hold:
        held = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in args.hold))
        lines.append(f"constants: {{{held}}}")
    if args.stages:
        lines.append(f"hints: ['{args.stages}']")

    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
