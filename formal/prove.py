#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"
KIT_SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CASE_SECONDS = 600


def edit(text, old, new, what):
    if text.count(old) != 1:
        raise RuntimeError(f"{what}: the text to change is not found exactly once, so the RTL has moved")
    return text.replace(old, new)


def rtl(name):
    return (ROOT / "rtl" / name).read_text()


def design_files():
    return [ROOT / name for name in json.loads((ROOT / "designs/hag.json").read_text())["files"]]


# READOUT
# Bit 2 of burst_ring stuck at 0 in the comparison with ring 2, which then
# also matches ring 6. The control sticks the same bit at 1, so that ring 2
# is never selected.
def readout_sources(case):
    original = rtl("hag_readout.sv")
    renamed = edit(original, "module hag_readout\n", "module hag_readout_mutant\n", "readout")
    stuck = "1'b0" if case == "proof" else "1'b1"
    changed = edit(renamed, "      if (burst_ring == 3'(r)) begin\n",
                   f"      if ((r == 2 ? {{{stuck}, burst_ring[1:0]}} : burst_ring) == 3'(r)) begin\n", "readout")
    return {
        "hag_pkg.sv": ROOT / "rtl/hag_pkg.sv",
        "sg13g2_slgcp_1.v": ROOT / "sim/sg13g2_slgcp_1.v",
        "hag_clock_gate.sv": ROOT / "rtl/hag_clock_gate.sv",
        "hag_readout.sv": ROOT / "rtl/hag_readout.sv",
        "hag_readout_mutant.sv": changed,
        "readout_miter.sv": FORMAL / "readout_miter.sv",
    }


# RESET DONE
# Partition 2's reset-done register loses its reset. The flag drives the
# register file's STATUS and ready, PART_STATUS and the partition's two
# clock gates. The proof goes in two steps through a hybrid partition,
# whose gates take the flag from a copy without reset while everything else
# keeps the original: the original against the hybrid (gates), then the
# hybrid against the mutant (reads). Partition 2 stands as a copy of
# hag_part in each design, so that the other partitions' hit paths and
# register blocks can be cut by module.
RESET_DONE_BLOCK = (
    "  always_ff @(posedge clk_i or negedge rst_ni) begin\n"
    "    if (!rst_ni) begin\n"
    "      reset_shift_q <= '0;\n"
    "    end else begin\n"
    "      reset_shift_q <= {reset_shift_q[RESET_STAGES-2:0], 1'b1};\n"
    "    end\n"
    "  end\n")
BUS_GATE = ".en_i      (cfg_req_i || bus_busy || (|drop) || !rst_done_o),"
HIT_GATE = ".en_i      ((|rec_valid) || merged_valid || hit_level_o != '0 || !room || !rst_done_o),"


def partition_two(kept):
    part = edit(rtl("hag_part.sv"), "module hag_part\n", "module hag_part_two\n", "hag_part")
    for name, instance in (("hag_part_regs", "u_regs"), ("hag_part_merge", "u_merge"), ("hag_hit_fifo", "u_fifo")):
        if name in kept:
            part = edit(part, f"  {name} {instance} (", f"  {name}_two {instance} (", "hag_part")
    return part


def lost_reset(part):
    return edit(part, RESET_DONE_BLOCK,
                "  always_ff @(posedge clk_i) begin\n"
                "    reset_shift_q <= {reset_shift_q[RESET_STAGES-2:0], 1'b1};\n"
                "  end\n", "hag_part")


def hybrid(part, hit_gate=HIT_GATE):
    part = edit(part, "  localparam int RESET_STAGES = 4;\n",
                "  localparam int RESET_STAGES = 4;\n\n"
                "  logic [RESET_STAGES-1:0] gate_shift_q;\n\n"
                "  always_ff @(posedge clk_i) begin\n"
                "    gate_shift_q <= {gate_shift_q[RESET_STAGES-2:0], 1'b1};\n"
                "  end\n", "hag_part")
    part = edit(part, BUS_GATE, BUS_GATE.replace("!rst_done_o", "!gate_shift_q[RESET_STAGES-1]"), "hag_part")
    return edit(part, HIT_GATE, hit_gate.replace("!rst_done_o", "!gate_shift_q[RESET_STAGES-1]"), "hag_part")


def reset_done_common(kept, gold, gate, env):
    common = [path for path in design_files() if path.name != "hag.sv"]
    kit = [KIT_SRAM / name for name in ("RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
                                        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                                        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    sources = {path.name: path for path in kit + [ROOT / "sim/sg13g2_slgcp_1.v"] + common}
    for name in kept:
        sources[f"{name}_two.sv"] = edit(rtl(f"{name}.sv"), f"module {name}\n", f"module {name}_two\n", name)
    top = edit(rtl("hag.sv"), "  hag_part u_part2 (", "  hag_part_two u_part2 (", "hag")
    sources.update({"reset_done_env.sv": env, "gold_hag.sv": top, "gate_hag.sv": top,
                    "gold_hag_part_two.sv": gold, "gate_hag_part_two.sv": gate})
    shared = [name for name in sources if not name.startswith(("gold_", "gate_"))]
    for side in ("gold", "gate"):
        sources[f"{side}_files.f"] = "\n".join(shared + [f"{side}_hag_part_two.sv", f"{side}_hag.sv"]) + "\n"
    sources["reset_done_boxes.f"] = FORMAL / "reset_done_boxes.f"
    sources["reset_done_cut.ys"] = FORMAL / "reset_done_cut.ys"
    return sources


# The control drops the record term from the hybrid's hit gate, so that a
# record a channel offers while the FIFO is idle is not taken.
def reset_done_gates_sources(case):
    kept = ("hag_part_regs", "hag_part_merge", "hag_hit_fifo")
    original = partition_two(kept)
    hit_gate = HIT_GATE if case == "proof" else HIT_GATE.replace("(|rec_valid) || ", "")
    env = (FORMAL / "reset_done_env.sv").read_text()
    return reset_done_common(kept, original, hybrid(original, hit_gate), env)


# The control allows core resets of one cycle, shorter than the
# specification's sixteen. A reset of two cycles no longer shows the lost
# reset, since the register file leaves reset with the partitions.
def reset_done_reads_sources(case):
    kept = ("hag_part_regs",)
    original = partition_two(kept)
    env = (FORMAL / "reset_done_env.sv").read_text()
    if case == "control":
        env = edit(env, "CORE_RESET_CYCLES = 16", "CORE_RESET_CYCLES = 1", "environment")
    return reset_done_common(kept, hybrid(original), lost_reset(original), env)


# HIT FIFO
# A prefetch slot of the hit FIFO loses its reset. Which slot sign-off picks
# is not stated, so each slot has a proof of its own. The control also opens
# the output register's gate in every cycle, so that it shows a slot that
# was never written.
SLOT_BLOCK = (
    "    always_ff @(posedge slot_clk or negedge rst_ni) begin\n"
    "      if (!rst_ni) begin\n"
    "        pf_data_q[s] <= '0;\n"
    "      end else begin\n"
    "        pf_data_q[s] <= capture_q;\n"
    "      end\n"
    "    end\n")


def hit_fifo_sources(case):
    slot = 0 if case == "control" else int(case[-1])
    kept = "".join(f"  {line}\n" for line in SLOT_BLOCK.splitlines())
    lost = edit(rtl("hag_hit_fifo.sv"), SLOT_BLOCK,
                f"    if (s == {slot}) begin : g_lost\n"
                "      always_ff @(posedge slot_clk) begin\n"
                "        pf_data_q[s] <= capture_q;\n"
                "      end\n"
                f"    end else begin : g_kept\n{kept}    end\n", "hag_hit_fifo")
    if case == "control":
        lost = edit(lost, "    .en_i      (load),\n", "    .en_i      (1'b1),\n", "hag_hit_fifo")
    kit = [KIT_SRAM / name for name in ("RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                                        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    sources = {path.name: path for path in kit + [ROOT / "sim/sg13g2_slgcp_1.v"]}
    for name in ("hag_pkg.sv", "hag_clock_gate.sv", "hag_sram_2p_512x32.sv"):
        sources[name] = ROOT / "rtl" / name
    sources["hit_fifo_env.sv"] = FORMAL / "hit_fifo_env.sv"
    shared = list(sources)
    sources.update({"gold_hag_hit_fifo.sv": ROOT / "rtl/hag_hit_fifo.sv", "gate_hag_hit_fifo.sv": lost})
    for side in ("gold", "gate"):
        sources[f"{side}_files.f"] = "\n".join(shared + [f"{side}_hag_hit_fifo.sv"]) + "\n"
    sources["hit_fifo_cut.ys"] = FORMAL / "hit_fifo_cut.ys"
    return sources


# HIT VALID
# The output register's valid loses its reset, so that it falls only at the
# first edge of the gated clock in reset. The gate is open until reset done,
# and the fork's pin register, which alone reads the valid, is reset a cycle
# ahead of the partition. The controls close the gate in reset, or allow core
# resets of one cycle.
VALID_BLOCK = (
    "  always_ff @(posedge gated_clk_i or negedge rst_ni) begin\n"
    "    if (!rst_ni) begin\n"
    "      out_full_q <= 1'b0;\n"
    "      out_valid_o <= 1'b0;\n"
    "    end else begin\n"
    "      out_full_q <= load || (out_full_q && !taken);\n"
    "      out_valid_o <= !out_valid_o && (load || (out_full_q && !taken));\n"
    "    end\n"
    "  end\n")


def hit_valid_sources(case):
    lost = edit(rtl("hag_hit_fifo.sv"), VALID_BLOCK,
                "  always_ff @(posedge gated_clk_i or negedge rst_ni) begin\n"
                "    if (!rst_ni) begin\n"
                "      out_full_q <= 1'b0;\n"
                "    end else begin\n"
                "      out_full_q <= load || (out_full_q && !taken);\n"
                "    end\n"
                "  end\n\n"
                "  always_ff @(posedge gated_clk_i) begin\n"
                "    out_valid_o <= !out_valid_o && (load || (out_full_q && !taken));\n"
                "  end\n", "hag_hit_fifo")
    env = (FORMAL / "hit_valid_env.sv").read_text()
    if case == "gate":
        env = edit(env, "(enable_q || !done_q[3])", "(enable_q)", "environment")
    if case == "short_reset":
        env = edit(env, "CORE_RESET_CYCLES = 16", "CORE_RESET_CYCLES = 1", "environment")
    kit = [KIT_SRAM / name for name in ("RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                                        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    sources = {path.name: path for path in kit + [ROOT / "sim/sg13g2_slgcp_1.v"]}
    for name in ("hag_pkg.sv", "hag_clock_gate.sv", "hag_sram_2p_512x32.sv"):
        sources[name] = ROOT / "rtl" / name
    sources["hit_valid_env.sv"] = env
    shared = list(sources)
    sources.update({"gold_hag_hit_fifo.sv": ROOT / "rtl/hag_hit_fifo.sv", "gate_hag_hit_fifo.sv": lost})
    for side in ("gold", "gate"):
        sources[f"{side}_files.f"] = "\n".join(shared + [f"{side}_hag_hit_fifo.sv"]) + "\n"
    sources["hit_valid_cut.ys"] = FORMAL / "hit_valid_cut.ys"
    return sources


# BASE GATE
# The restorer gates' enables are stuck at 1, so that both gates pass every
# edge, frozen or not, as a gate does whose step term or reset term is stuck
# at 1 (the surviving mutants of the partition). The accumulator then loads
# its own value where the step leaves its bits unchanged, and holds while
# frozen. The control sticks the enables at 0, so that the accumulator never
# follows the input.
BASE_STEP = """  assign base_step_o[0] = !frozen && |acc_step[BASE_LOW_W-1:0];
  assign base_step_o[1] = !frozen && (low_carry ? !(&acc_step[BASE_ACC_W-1:BASE_LOW_W])
                                                : |acc_step[BASE_ACC_W-1:BASE_LOW_W]);
"""


def base_gate_sources(case):
    stuck = "2'b11" if case == "proof" else "2'b00"
    mutant = edit(rtl("hag_channel.sv"), BASE_STEP, f"  assign base_step_o = {stuck};\n", "hag_channel")
    sources = {"sg13g2_slgcp_1.v": ROOT / "sim/sg13g2_slgcp_1.v"}
    for name in ("hag_pkg.sv", "hag_clock_gate.sv"):
        sources[name] = ROOT / "rtl" / name
    sources["base_gate_env.sv"] = FORMAL / "base_gate_env.sv"
    shared = list(sources)
    sources.update({"gold_hag_channel.sv": ROOT / "rtl/hag_channel.sv", "gate_hag_channel.sv": mutant})
    for side in ("gold", "gate"):
        sources[f"{side}_files.f"] = "\n".join(shared + [f"{side}_hag_channel.sv"]) + "\n"
    sources["base_gate_cut.ys"] = FORMAL / "base_gate_cut.ys"
    return sources


# Each job: its sources, its SBY file and the outcome expected of each case.
PROOF_AND_CONTROL = {"proof": "PASS", "control": "FAIL"}
JOBS = {
    "readout": (readout_sources, "readout.sby", PROOF_AND_CONTROL),
    "reset_done_gates": (reset_done_gates_sources, "reset_done.sby", PROOF_AND_CONTROL),
    "reset_done_reads": (reset_done_reads_sources, "reset_done.sby", PROOF_AND_CONTROL),
    "hit_fifo": (hit_fifo_sources, "hit_fifo.sby",
                 {"slot0": "PASS", "slot1": "PASS", "slot2": "PASS", "control": "FAIL"}),
    "hit_valid": (hit_valid_sources, "hit_valid.sby", {"proof": "PASS", "gate": "FAIL", "short_reset": "FAIL"}),
    "base_gate": (base_gate_sources, "base_gate.sby", PROOF_AND_CONTROL),
}


def run_case(job, case, out):
    make_sources, sby_name, _ = JOBS[job]
    folder = out / f"{job}_{case}"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name, source in make_sources(case).items():
        if isinstance(source, str):
            (folder / name).write_text(source)
            source = folder / name
        files.append(f"{name} {source}")
    sby = folder / sby_name
    sby.write_text((FORMAL / sby_name).read_text() + "\n[files]\n" + "\n".join(files) + "\n")

    # SBY runs in a process group of its own, so that a time-out also ends
    # the solvers that it started.
    log = folder / "sby.log"
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(["sby", "-f", "-d", str(folder / "work"), str(sby)], stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=CASE_SECONDS)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "TIMEOUT", time.time() - start
    found = re.findall(r"DONE \((\w+), rc=", log.read_text())
    return (found[-1] if found else "ERROR"), time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("jobs", nargs="*", metavar="JOB", help=", ".join(JOBS))
    parser.add_argument("--out", default=str(ROOT / "build/formal"))
    parser.add_argument("-j", "--parallel", type=int, default=4, help="cases run side by side, one solver each")
    args = parser.parse_args()
    jobs = args.jobs or list(JOBS)
    for job in jobs:
        if job not in JOBS:
            parser.error(f"unknown job {job}")
    out = pathlib.Path(args.out).absolute()

    def one(job_case):
        job, case = job_case
        try:
            return run_case(job, case, out)
        except RuntimeError as error:
            return f"ERROR ({error})", 0.0

    cases = [(job, case) for job in jobs for case in JOBS[job][2]]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.parallel, 4))) as pool:
        results = list(pool.map(one, cases))

    failed = 0
    for (job, case), (status, seconds) in zip(cases, results):
        expected = JOBS[job][2][case]
        failed += status != expected
        print(f"formal: {job} {case}: {status}, expected {expected}, {seconds:.0f} s, log {out / f'{job}_{case}'}")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
