#!/usr/bin/env python3
"""Hold buffers of the routed top by cause, with the clock latency and depth of its tree."""
import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CORNERS = {"fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"), "slow": ("slow_1p08V_125C", "slow_1p08V_125C")}
DERATE_LATE = 1.05
DERATE_EARLY = 0.95
HOLD_MARGIN = 0.1

CAUSES = [
    ("a", "gated branches"),
    ("b", "bank clock pins"),
    ("c", "scan paths"),
    ("d", "partition boundary"),
    ("e", "reset, removal"),
    ("f", "ports"),
    ("g", "common tree"),
    ("-", "no timed path"),
]

TCL = r"""
proc fail {message} {
    puts stderr "hold_causes: $message"
    exit 1
}

# Pins go by the timer's names, which differ from the database's where a
# name holds brackets.
set pin_of [dict create]

proc key_of {inst mterm} {
    set pin [sta::find_pin "[$inst getName]/$mterm"]
    set key [get_full_name $pin]
    dict set ::pin_of $key $pin
    return $key
}

proc pin_named {key} {
    if {[dict exists $::pin_of $key]} {
        return [dict get $::pin_of $key]
    }
    return [sta::find_pin $key]
}

proc arrival {name kind} {
    set value [get_property [pin_named $name] $kind]
    if {$value eq "" || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# DESIGN
# One corner a session, so that early and late times come from one view.
set out $::env(HC_OUT)
if {[catch {
    foreach lef $::env(HC_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(HC_LIBS) {
        read_liberty $lib
    }
    read_def $::env(HC_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(HC_SDC)
    read_spef $::env(HC_SPEF)
} message]} {
    fail $message
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
    fail "no parasitic annotation report"
}
set drivers [llength [get_nets *]]
if {$missing > 0.01 * $drivers} {
    fail "$missing of $drivers nets have no parasitics from $::env(HC_SPEF)"
}
report_worst_slack -min -digits 3

# CLOCK TREE
# Breadth first from both clock ports through buffers, inverters and clock
# gates. Every other clock load is a sink.
set parent [dict create]
set sinks [dict create]
set tree_cells {}
set queue {}
foreach port {clk_i clk_axi_i} {
    lappend queue [list [[$block findBTerm $port] getNet] $port 0 - -]
}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net root depth above gate
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set mterm [[$iterm getMTerm] getName]
        set branch $gate
        if {[string match sg13g2_antenna* $master]} {
            continue
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $mterm eq "A"} {
            set output X
        } elseif {[string match sg13g2_inv* $master] && $mterm eq "A"} {
            set output Y
        } elseif {[regexp {^sg13g2_s?lgcp} $master] && $mterm eq "CLK"} {
            set output GCLK
            set branch $name
        } else {
            dict set sinks [key_of $inst $mterm] [list $root $depth $gate $above $master]
            continue
        }
        set next [[$inst findITerm $output] getNet]
        dict set parent $name $above
        lappend tree_cells [list $name $master [key_of $inst $output] [expr {[llength [$next getITerms]] - 1}] [expr {$depth + 1}]]
        lappend queue [list $next $root [expr {$depth + 1}] $name $branch]
    }
}

set file [open $out/tree.tsv w]
puts $file "cell\tmaster\toutput\tloads\tdepth\tarea\tlate\tearly"
foreach cell $tree_cells {
    lassign $cell name master output loads depth
    set size [[ord::get_db] findMaster $master]
    set area [expr {double([$size getWidth]) * [$size getHeight] / $dbu / $dbu}]
    puts $file [join [list $name $master $output $loads $depth $area [arrival $output arrival_max_rise] \
        [arrival $output arrival_min_rise]] \t]
}
close $file

set file [open $out/sinks.tsv w]
puts $file "pin\troot\tdepth\tgate\tmaster\tlate\tearly"
set clock_pin [dict create]
dict for {pin entry} $sinks {
    lassign $entry root depth gate above master
    dict set clock_pin [file dirname $pin] $pin
    puts $file [join [list $pin $root $depth $gate $master [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise]] \t]
}
close $file

# RESET SYNCHRONISERS
# Each synchroniser's clock pin traced back to the port, with the loads of
# every net on the way.
set file [open $out/reset_branch.tsv w]
puts $file "sink\tcell\tmaster\tloads\tlate"
foreach pin [dict keys $sinks {u_rst_*/CLK}] {
    set cell [lindex [dict get $sinks $pin] 3]
    while {$cell ne "-"} {
        foreach row $tree_cells {
            if {[lindex $row 0] eq $cell} {
                lassign $row name master output loads
                puts $file [join [list $pin $name $master $loads [arrival $output arrival_max_rise]] \t]
            }
        }
        set cell [dict get $parent $cell]
    }
}
close $file

# HOLD BUFFERS
# Each buffer's chain is followed forward through buffers and delay cells to
# the pins it feeds.
proc loads_of {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[string match sg13g2_antenna* [$master getName]]} {
            continue
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]] && $depth < 40} {
            lappend found {*}[loads_of [[$inst findITerm X] getNet] [expr {$depth + 1}]]
            continue
        }
        set key [key_of $inst [[$iterm getMTerm] getName]]
        if {[$master isBlock] || [dict exists $::clock_pin [file dirname $key]]} {
            lappend found $key
        } else {
            lappend found "logic:$key"
        }
    }
    return $found
}

set file [open $out/hold_buffers.tsv w]
puts $file "buffer\tmaster\tarea\tendpoints"
set endpoints [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![string match hold* $name] || ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set loads [lsort -unique [loads_of [[$inst findITerm X] getNet] 0]]
    foreach load $loads {
        dict set endpoints $load 1
    }
    puts $file [join [list $name [$master getName] $area [join $loads " "]] \t]
}
close $file
if {[dict size $endpoints] == 0} {
    fail "no hold buffers in $::env(HC_DEF)"
}

# WORST HOLD PATH TO EACH PROTECTED PIN
# A load in logic stands for every path through it.
proc common_cell {launch capture} {
    global parent sinks
    set chain {}
    set cell [lindex [dict get $sinks $launch] 3]
    while {$cell ne "-"} {
        lappend chain $cell
        set cell [dict get $parent $cell]
    }
    set cell [lindex [dict get $sinks $capture] 3]
    while {$cell ne "-"} {
        if {$cell in $chain} {
            return $cell
        }
        set cell [dict get $parent $cell]
    }
    return ""
}

proc cell_output {cell} {
    set inst [[ord::get_db_block] findInst $cell]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [key_of $inst [[$iterm getMTerm] getName]]
        }
    }
}

set file [open $out/hold_paths.tsv w]
puts $file [join {load endpoint startpoint slack hold_delay launch_pin launch capture_pin capture common
    common_late common_early launch_gate capture_gate} \t]
foreach load [dict keys $endpoints] {
    if {[string match logic:* $load]} {
        set through [list -through [pin_named [string range $load 6 end]]]
    } elseif {[string first / $load] < 0} {
        set through [list -to [get_ports $load]]
    } else {
        set through [list -to [pin_named $load]]
    }
    if {[catch {find_timing_paths {*}$through -path_delay min -group_path_count 1 -endpoint_path_count 1} paths]} {
        puts stderr "hold_causes: no hold path at $load: $paths"
        set paths {}
    }
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        puts $file [join [list $load - - - - - - - - - - - - -] \t]
        continue
    }

    # A path end lives only until the next timing query, so everything
    # wanted of it is read first.
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set points [get_property $worst points]
    set first_arrival [get_property [lindex $points 0] arrival]
    set hold_delay 0.0
    for {set index 2} {$index < [llength $points]} {incr index} {
        if {[string match hold*/X [get_full_name [get_property [lindex $points $index] pin]]]} {
            set hold_delay [expr {$hold_delay + [get_property [lindex $points $index] arrival]
                - [get_property [lindex $points [expr {$index - 2}]] arrival]}]
        }
    }

    set launch_pin -
    set launch $first_arrival
    if {[dict exists $clock_pin [file dirname $start]]} {
        set launch_pin [dict get $clock_pin [file dirname $start]]
        set launch [arrival $launch_pin arrival_min_rise]
    }
    set capture_pin -
    set capture -
    if {[dict exists $clock_pin [file dirname $end]]} {
        set capture_pin [dict get $clock_pin [file dirname $end]]
        set capture [arrival $capture_pin arrival_max_rise]
    }
    set common -
    set common_late -
    set common_early -
    set launch_gate -
    set capture_gate -
    if {$launch_pin ne "-" && [dict exists $sinks $capture_pin]} {
        set launch_gate [lindex [dict get $sinks $launch_pin] 2]
        set capture_gate [lindex [dict get $sinks $capture_pin] 2]
        set common [common_cell $launch_pin $capture_pin]
        if {$common ne ""} {
            set output [cell_output $common]
            set common_late [arrival $output arrival_max_rise]
            set common_early [arrival $output arrival_min_rise]
        }
    }
    puts $file [join [list $load $end $start $slack $hold_delay $launch_pin $launch \
        $capture_pin $capture $common $common_late $common_early $launch_gate $capture_gate] \t]
}
close $file
"""


def read_tsv(path):
    if not path.is_file():
        sys.exit(f"hold_causes: {path} was not written")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def run_corner(args, corner):
    cells, bank = CORNERS[corner]
    work = args.work / corner
    work.mkdir(parents=True, exist_ok=True)
    build = args.release / "build"
    spef = args.spef if (args.spef and corner == "fast") else build / f"signoff/hag/parasitics/{cells}.spef"
    inputs = {
        "HC_LEFS": [KIT / "lef/sg13g2_tech.lef", KIT / "lef/sg13g2_stdcell.lef", SRAM / f"lef/{BANK}.lef",
                    build / "hag_part/views/hag_part.lef"],
        "HC_LIBS": [KIT / f"lib/sg13g2_stdcell_{cells}.lib", SRAM / f"lib/{BANK}_{bank}.lib",
                    build / f"hag_part/views/hag_part_{corner}.lib"],
        "HC_DEF": [args.def_file or build / "hag/final/hag.def"],
        "HC_SDC": [args.release / "constraints/hag_func.sdc"],
        "HC_SPEF": [Path(spef)],
    }
    for paths in inputs.values():
        for path in paths:
            if not Path(path).is_file():
                sys.exit(f"hold_causes: missing input {path}")

    script = work / "hold_causes.tcl"
    script.write_text(TCL)
    env = dict(os.environ, HC_OUT=str(work))
    env.update({key: " ".join(str(path) for path in paths) for key, paths in inputs.items()})
    for stale in work.glob("*.tsv"):
        stale.unlink()
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
    return subprocess.Popen(command, env=env, stdout=open(work / "session.log", "w"), stderr=subprocess.STDOUT)


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def cause_of(path, end_master, start_master):
    if path is None:
        return "-"
    load, start = path["load"].removeprefix("logic:"), path["startpoint"]
    if path["slack"] == "-":
        return "e" if load.startswith("u_rst_") else "-"
    pin = load.rsplit("/", 1)[-1]
    if pin in ("SCD", "SCE") or re.match(r"scan_", start) or re.match(r"scan_", load):
        return "c"
    if pin == "RESET_B" or start.startswith(("u_rst_", "rst_")) or load.startswith("u_rst_"):
        return "e"
    if "/" not in start or "/" not in load:
        return "f"
    if "hag_part" in (end_master, start_master):
        return "d"
    if BANK in (end_master, start_master):
        return "b"
    if path["launch_gate"] != path["capture_gate"]:
        return "a"
    return "g"


def skew_parts(path):
    """Capture less launch latency, and the part of it that the derates add beyond the common point."""
    launch, capture = number(path["launch"]), number(path["capture"])
    if launch is None or capture is None:
        return None, None
    late, early = number(path["common_late"]), number(path["common_early"])
    if late is None:
        late = early = 0.0
    beyond_capture = (capture - late) / DERATE_LATE
    beyond_launch = (launch - early) / DERATE_EARLY
    return capture - launch - (late - early), (DERATE_LATE - 1) * beyond_capture + (1 - DERATE_EARLY) * beyond_launch


def needed(buffers, path, gain, margin):
    """Buffers that an endpoint would still need, in proportion to the delay that it lacks."""
    if path["hold_delay"] <= 0:
        return buffers
    lack = margin - (path["slack"] - path["hold_delay"] + gain)
    return buffers * min(1.0, max(0.0, lack / path["hold_delay"]))


def histogram(values, width):
    counts = Counter(int(value // width) for value in values)
    return [(key * width, (key + 1) * width, counts[key]) for key in sorted(counts)]


def summarise(args):
    fast, slow = args.work / "fast", args.work / "slow"
    buffers = read_tsv(fast / "hold_buffers.tsv")
    if not buffers:
        sys.exit("hold_causes: no hold buffers found")
    paths = {row["load"]: row for row in read_tsv(fast / "hold_paths.tsv")}
    slow_paths = {row["load"]: row for row in read_tsv(slow / "hold_paths.tsv") if row["slack"] != "-"}
    masters = {row["pin"].rsplit("/", 1)[0]: row["master"] for row in read_tsv(fast / "sinks.tsv")}
    before_eco = set()
    route_def = args.release / "build/hag/route/hag.def"
    if route_def.is_file():
        before_eco = set(re.findall(r"^\s*- (hold\d+) ", route_def.read_text(), re.M))

    lines = []
    rows = defaultdict(list)
    for buffer in buffers:
        loads = buffer["endpoints"].split()
        timed = [paths[load] for load in loads if load in paths and paths[load]["slack"] != "-"]
        worst = min(timed, key=lambda row: float(row["slack"])) if timed else (paths.get(loads[0]) if loads else None)
        end_master = masters.get(worst["endpoint"].rsplit("/", 1)[0], "") if worst else ""
        start_master = masters.get(worst["startpoint"].rsplit("/", 1)[0], "") if worst else ""
        cause = cause_of(worst, end_master, start_master)
        rows[cause].append((buffer, worst))

    lines.append("| cause | buffers | before ECO | ECO | area (um2) | skew (ns) | derate part (ns) | slack (ns) | "
                 "hold delay (ns) | slack, slow (ns) |")
    lines.append("|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|")
    total = [0, 0.0]
    scenarios = {"margin 0.1": (False, HOLD_MARGIN), "margin 0.05": (False, 0.05), "margin 0": (False, 0.0),
                 "no derate beyond the common point": (True, HOLD_MARGIN)}
    saved = defaultdict(lambda: defaultdict(float))
    for key, label in CAUSES:
        entries = rows.get(key, [])
        if not entries:
            continue
        area = sum(float(buffer["area"]) for buffer, _ in entries)
        skews, derates, slacks, delays, slow_slacks = [], [], [], [], []
        per_endpoint = defaultdict(int)
        for buffer, worst in entries:
            if worst and worst["slack"] != "-":
                per_endpoint[worst["load"]] += 1
        for load in per_endpoint:
            skew, derate = skew_parts(paths[load])
            skews.append(skew)
            derates.append(derate)
            slacks.append(float(paths[load]["slack"]))
            delays.append(float(paths[load]["hold_delay"]))
            corners = [paths[load]] + ([slow_paths[load]] if load in slow_paths else [])
            if load in slow_paths:
                slow_slacks.append(float(slow_paths[load]["slack"]))
            count = per_endpoint[load]
            for name, (use_derate, margin) in scenarios.items():
                still = 0.0
                for row in corners:
                    timing = {"slack": float(row["slack"]), "hold_delay": float(row["hold_delay"])}
                    gain = (skew_parts(row)[1] or 0.0) if use_derate else 0.0
                    still = max(still, needed(count, timing, gain, margin))
                saved[key][name] += count - still
        early = sum(1 for buffer, _ in entries if buffer["buffer"] in before_eco)
        total[0] += len(entries)
        total[1] += area

        def show(value):
            return "-" if value is None else f"{value:.3f}"
        lines.append(f"| ({key}) {label} | {len(entries)} | {early} | {len(entries) - early} | {area:,.0f} | "
                     f"{show(median(skews))} | {show(median(derates))} | {show(median(slacks))} | {show(median(delays))} | "
                     f"{show(median(slow_slacks))} |")
    lines.append(f"| all | {total[0]} | {len(before_eco)} | {total[0] - len(before_eco)} | {total[1]:,.0f} | | | | | |")
    lines.append("")
    lines.append("Skew, derate part, slack and hold delay are medians over the protected endpoints of each cause, "
                 "at the fast corner with sign-off's parasitics. Savings count the buffers that an endpoint would not "
                 "need at either corner, in proportion to the delay that it would lack without its hold buffers.")
    lines.append("")

    names = list(scenarios)
    lines.append("| cause | " + " | ".join(f"saved at {name}" for name in names) + " |")
    lines.append("|---|" + "---:|" * len(names))
    for key, label in CAUSES:
        if key in saved:
            lines.append(f"| ({key}) {label} | " + " | ".join(f"{saved[key][name]:.0f}" for name in names) + " |")
    lines.append("")

    for corner, folder in (("slow", slow), ("fast", fast)):
        sinks = read_tsv(folder / "sinks.tsv")
        lines.append(f"Clock latency at the {corner} corner, late arrival at the sink (ns):")
        lines.append("")
        lines.append("| sinks | root | from | to | count |")
        lines.append("|---|---|---:|---:|---:|")
        for kind, test in (("registers", lambda row: row["master"] not in ("hag_part", BANK)),
                           ("banks", lambda row: row["master"] == BANK), ("partitions", lambda row: row["master"] == "hag_part")):
            for root in ("clk_i", "clk_axi_i"):
                values = [float(row["late"]) for row in sinks if test(row) and row["root"] == root and number(row["late"]) is not None]
                for low, high, count in histogram(values, 0.25):
                    lines.append(f"| {kind} | {root} | {low:.2f} | {high:.2f} | {count} |")
        lines.append("")

    sinks = read_tsv(fast / "sinks.tsv")
    lines.append("Depth from the clock port (buffers, inverters and gates) to each sink:")
    lines.append("")
    lines.append("| sinks | levels | count |")
    lines.append("|---|---:|---:|")
    for kind, test in (("registers", lambda row: row["master"] not in ("hag_part", BANK)),
                       ("banks", lambda row: row["master"] == BANK), ("partitions", lambda row: row["master"] == "hag_part")):
        for depth, count in sorted(Counter(int(row["depth"]) for row in sinks if test(row)).items()):
            lines.append(f"| {kind} | {depth} | {count} |")
    lines.append("")

    tree = read_tsv(fast / "tree.tsv")
    single = [row for row in tree if row["loads"] == "1" and row["master"].startswith("sg13g2_buf")]
    lines.append(f"Tree cells: {len(tree)} ({sum(float(row['area']) for row in tree):,.0f} um2), of which "
                 f"{len(single)} buffers drive a single load ({sum(float(row['area']) for row in single):,.0f} um2).")
    lines.append("")

    reset = read_tsv(slow / "reset_branch.tsv")
    lines.append("Reset synchronisers' clock branches at the slow corner (cells from the sink back to the port):")
    lines.append("")
    lines.append("| sink | cells | single-load buffers | longest single-load run | sink latency (ns) |")
    lines.append("|---|---:|---:|---:|---:|")
    late = {row["pin"]: row["late"] for row in read_tsv(slow / "sinks.tsv")}
    by_sink = defaultdict(list)
    for row in reset:
        by_sink[row["sink"]].append(row)
    for sink, cells in sorted(by_sink.items()):
        run = longest = 0
        for cell in cells:
            run = run + 1 if cell["loads"] == "1" and cell["master"].startswith("sg13g2_buf") else 0
            longest = max(longest, run)
        single_load = sum(1 for cell in cells if cell["loads"] == "1" and cell["master"].startswith("sg13g2_buf"))
        lines.append(f"| {sink} | {len(cells)} | {single_load} | {longest} | {late.get(sink, '-')} |")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", type=Path, default=ROOT, help="checkout whose build/ holds the routed top")
    parser.add_argument("--work", type=Path, default=ROOT / "build/hold_causes")
    parser.add_argument("--def", dest="def_file", type=Path, help="routed top (default build/hag/final/hag.def)")
    parser.add_argument("--spef", type=Path, help="fast-corner parasitics (default sign-off's)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--summary-only", action="store_true", help="summarise the last sessions again")
    parser.add_argument("--out", type=Path, help="also write the tables here")
    args = parser.parse_args()

    if not args.summary_only:
        sessions = [(corner, run_corner(args, corner)) for corner in ("fast", "slow")]
        for corner, session in sessions:
            if session.wait() != 0:
                tail = (args.work / corner / "session.log").read_text().splitlines()[-5:]
                sys.exit(f"hold_causes: the {corner} session failed\n" + "\n".join(tail))
    report = summarise(args)
    print(report, end="")
    if args.out:
        args.out.write_text(report)


if __name__ == "__main__":
    main()
