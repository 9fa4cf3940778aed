import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "slack"


def run(setup, hold, pending, stage="placed"):
    setup = [setup] if isinstance(setup, str) else setup
    hold = [hold] if isinstance(hold, str) else hold
    command = [sys.executable, str(ROOT / "scripts" / "check_slack.py"), "--level", "demo",
               "--stage", stage, "--setup", *[str(CASES / name) for name in setup],
               "--hold", *[str(CASES / name) for name in hold], "--pending", str(CASES / pending)]
    return subprocess.run(command, capture_output=True, text=True)


def test_unlisted_negative_setup_fails():
    result = run("negative_setup.txt", "positive_hold.txt", "missing_pending.txt")
    assert result.returncode == 1
    assert "FAIL demo.placed_setup" in result.stdout


def test_listed_negative_setup_passes():
    result = run("negative_setup.txt", "positive_hold.txt", "pending_listed.txt")
    assert result.returncode == 0
    assert "pending demo.placed_setup" in result.stdout


def test_report_without_figure_fails():
    result = run("no_figure.txt", "positive_hold.txt", "pending_listed.txt")
    assert result.returncode == 1
    assert "no slack figure" in result.stdout


def test_routed_tables_pass():
    result = run("routed_setup_slow.txt", "routed_hold_fast.txt", "missing_pending.txt", stage="routed")
    assert result.returncode == 0
    assert "pass demo.routed_setup: 0.119 ns" in result.stdout
    assert "pass demo.routed_hold: 0.083 ns" in result.stdout


def test_routed_worst_corner_fails():
    result = run(["routed_setup_slow.txt", "routed_setup_fast.txt"], "routed_hold_fast.txt",
                 "pending_listed.txt", stage="routed")
    assert result.returncode == 1
    assert "FAIL demo.routed_setup: -0.031 ns" in result.stdout


def test_routed_unparsed_line_fails():
    result = run("routed_setup_slow.txt", "routed_unparsed.txt", "pending_listed.txt", stage="routed")
    assert result.returncode == 1
    assert "unparsed line 'clk                                     n/a'" in result.stdout
