import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "simchecks" / "scan_case.v"
FAULTS = ROOT / "build" / "simchecks" / "faults"
VERDICT = ROOT / "scripts" / "simchecks.py"


def make(*arguments):
    command = ["make", "--no-print-directory", "-C", str(ROOT), *arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def verdict(*arguments, pending=None):
    command = [sys.executable, str(VERDICT), *arguments]
    if pending:
        command += ["--pending", str(pending)]
    return subprocess.run(command, capture_output=True, text=True)


def changed_copy(source, name, pattern, replacement):
    text = source.read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE | re.S)
    assert count == 1, f"{pattern} not found in {source}"
    FAULTS.mkdir(parents=True, exist_ok=True)
    target = FAULTS / name
    target.write_text(changed)
    return target


# SCAN SHIFT
def test_scan_case_shifts():
    result = make("scan-sim-case")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 mismatches, 0 resets during shift: pass" in result.stdout


def test_cut_chain_fails():
    cut = changed_copy(CASE, "scan_cut.v", r"(flop0b .*?\.SCD\()q0a\)", r"\1d_i)")
    result = make("scan-sim-case", "SCAN_CASE_NAME=scan_cut", f"SCAN_CASE_NETLIST={cut}")
    assert result.returncode != 0, result.stdout
    assert "scan chains: FAIL chain 0: starts at d_i" in result.stdout


def test_reset_from_a_chain_fails():
    # The case of design review DR-09: a flop whose reset follows a chain
    # position is cleared while zeros pass.
    reset = changed_copy(CASE, "scan_reset.v", r"(flop1b .*?\.RESET_B\()rst_b\)", r"\1q1a)")
    result = make("scan-sim-case", "SCAN_CASE_NAME=scan_reset", f"SCAN_CASE_NETLIST={reset}")
    assert result.returncode != 0, result.stdout
    assert re.search(r"resets during shift: FAIL", result.stdout), result.stdout
    assert not re.search(r" 0 resets during shift", result.stdout), result.stdout


def test_scan_log_without_result_fails(tmp_path):
    chains = tmp_path / "chains.json"
    chains.write_text('{"top": "demo", "chains": [{"chain": 0, "length": 3, "inverted": false, "blocks": []}]}')
    log = tmp_path / "sim.log"
    log.write_text("SCAN CHAIN 0 length 3 compared 10 mismatches 0 first -1\n")
    result = verdict("scan", "--name", "demo", "--key", "scan_shift_demo", "--chains", str(chains), "--log", str(log))
    assert result.returncode == 1
    assert "0 lines of SCAN RESULT" in result.stdout


# FOUR-STATE RESET
def test_register_without_reset_fails():
    slave = changed_copy(ROOT / "rtl" / "hag_axi_slave.sv", "hag_axi_slave.sv",
                         r"(if \(!rst_ni\) begin\n)\s*bvalid_q <= 1'b0;\n", r"\1")
    files = make("-s", "--eval=print-top-files: ; @echo $(TOP_FILES)", "print-top-files").stdout.split()
    assert "rtl/hag_axi_slave.sv" in files
    files = [str(slave) if name == "rtl/hag_axi_slave.sv" else name for name in files]
    result = make("xcheck-rtl", "XCHECK_RTL_NAME=xcheck_fault", f"XCHECK_FILES={' '.join(files)}")
    assert result.returncode != 0, result.stdout
    assert "four-state reset hag RTL: 0 unknown" not in result.stdout
    assert re.search(r"four-state reset hag RTL: \d+ unknown values.*: FAIL", result.stdout), result.stdout


def test_xcheck_log_with_nothing_read_fails(tmp_path):
    log = tmp_path / "sim.log"
    log.write_text("XCHECK RESULT cycles 700 unknown 0 words 0 responses 3 timeouts 0\n")
    result = verdict("xcheck", "--name", "demo", "--key", "xcheck_demo", "--log", str(log))
    assert result.returncode == 1
    assert "nothing exercised" in result.stdout


# FETCH LATENCY
def latency_log(tmp_path, cycles, passed=True):
    log = tmp_path / "sim.log"
    log.write_text(f"hag_tb: run latency\nFIGURE ro_latency_cycles {cycles}\n" + ("BENCH PASS\n" if passed else ""))
    return log


def test_latency_over_bar_fails(tmp_path):
    log = latency_log(tmp_path, 8, passed=False)
    result = verdict("latency", "--name", "demo", "--key", "ro_latency_netlist", "--log", str(log), "--status", "1",
                     pending=tmp_path / "none")
    assert result.returncode == 1
    assert "ro_latency_cycles 8 against at most 7: FAIL" in result.stdout


def test_latency_over_bar_listed_is_pending(tmp_path):
    log = latency_log(tmp_path, 8, passed=False)
    pending = tmp_path / "pending"
    pending.write_text("ro_latency_netlist   8 cycles on the netlist\n")
    result = verdict("latency", "--name", "demo", "--key", "ro_latency_netlist", "--log", str(log), "--status", "1",
                     pending=pending)
    assert result.returncode == 0
    assert "PENDING" in result.stdout


def test_latency_without_figure_fails(tmp_path):
    log = tmp_path / "sim.log"
    log.write_text("hag_tb: run latency\nBENCH PASS\n")
    result = verdict("latency", "--name", "demo", "--key", "ro_latency_netlist", "--log", str(log))
    assert result.returncode == 1
    assert "0 lines of FIGURE ro_latency_cycles" in result.stdout


def test_latency_run_that_failed_later_fails(tmp_path):
    log = latency_log(tmp_path, 6, passed=False)
    result = verdict("latency", "--name", "demo", "--key", "ro_latency_netlist", "--log", str(log), "--status", "1")
    assert result.returncode == 1
    assert "did not pass" in result.stdout


# IDLE POWER
def power_case(tmp_path, idle_total, annotated=1000, unannotated=10, drop=None, clocks=(("clk", 8.0),)):
    files = {}
    for run, (start, end) in {"workload": (1000, 81000), "idle": (500, 28500)}.items():
        window = tmp_path / f"{run}.log"
        window.write_text(f"WINDOW {run} from_ps {start}\nWINDOW {run} to_ps {end}\n")
        saif = tmp_path / f"{run}.saif"
        saif.write_text(f"(SAIFILE\n(TIMESCALE 1 ps)\n(DURATION {end - start})\n")
        files[run] = (window, saif)
    report = [f"POWER CLOCK {name} {period:f}" for name, period in clocks]
    for run, total in (("workload", 1.0e-2), ("idle", idle_total)):
        report.append(f"POWER REPORT {run} tb/dut")
        report.append(f"saif        {annotated}\nunannotated  {unannotated}")
        rows = {"Sequential": total * 0.6, "Combinational": total * 0.3, "Clock": total * 0.1, "Macro": 5e-3,
                "Pad": 0.0, "Total": total + 5e-3}
        for group, value in rows.items():
            if group != drop:
                report.append(f"{group:22s} 0.00e+00   0.00e+00   0.00e+00   {value:.2e}  50.0%")
        report.append(f"POWER END {run} tb/dut")
    power = tmp_path / "power.log"
    power.write_text("\n".join(report) + "\n")
    return ["--workload-window", str(files["workload"][0]), "--idle-window", str(files["idle"][0]),
            "--workload-saif", str(files["workload"][1]), "--idle-saif", str(files["idle"][1]), "--power", str(power),
            "--clock", "clk=8.0"]


def test_idle_power_within_bar_passes(tmp_path):
    result = verdict("power", "--name", "demo", "--key", "idle_power_ratio", *power_case(tmp_path, 1.0e-3),
                     pending=tmp_path / "none")
    assert result.returncode == 0, result.stdout
    assert "idle_power_ratio 10.0% against at most 15%" in result.stdout


def test_idle_power_over_bar_fails(tmp_path):
    result = verdict("power", "--name", "demo", "--key", "idle_power_ratio", *power_case(tmp_path, 2.0e-3),
                     pending=tmp_path / "none")
    assert result.returncode == 1
    assert "idle_power_ratio 20.0% against at most 15%, typical corner: FAIL" in result.stdout


def test_power_report_without_total_fails(tmp_path):
    result = verdict("power", "--name", "demo", "--key", "idle_power_ratio",
                     *power_case(tmp_path, 1.0e-3, drop="Total"))
    assert result.returncode == 1
    assert "no Total row" in result.stdout


def test_power_without_activity_fails(tmp_path):
    result = verdict("power", "--name", "demo", "--key", "idle_power_ratio",
                     *power_case(tmp_path, 1.0e-3, annotated=10, unannotated=1000))
    assert result.returncode == 1
    assert "of the pins have activity" in result.stdout


def test_power_under_shift_clock_fails(tmp_path):
    # Release 1.0's idle ratio was taken with the top's shift constraints,
    # whose 40 ns scan clock made its clock tree five times cheaper.
    result = verdict("power", "--name", "demo", "--key", "idle_power_ratio",
                     *power_case(tmp_path, 1.0e-3, clocks=(("scan_clk", 40.0),)), pending=tmp_path / "none")
    assert result.returncode == 1
    assert "clock scan_clk is not a func clock" in result.stdout


def test_power_under_other_period_fails(tmp_path):
    result = verdict("power", "--name", "demo", "--key", "idle_power_ratio",
                     *power_case(tmp_path, 1.0e-3, clocks=(("clk", 40.0),)), pending=tmp_path / "none")
    assert result.returncode == 1
    assert "clock clk has a period of 40 ns, the func period is 8 ns" in result.stdout


def test_power_without_clock_lines_fails(tmp_path):
    result = verdict("power", "--name", "demo", "--key", "idle_power_ratio",
                     *power_case(tmp_path, 1.0e-3, clocks=()), pending=tmp_path / "none")
    assert result.returncode == 1
    assert "no clock listed" in result.stdout
