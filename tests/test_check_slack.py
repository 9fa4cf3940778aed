import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "slack"


def run(setup, hold, pending):
    command = [sys.executable, str(ROOT / "scripts" / "check_slack.py"), "--level", "demo",
               "--stage", "placed", "--setup", str(CASES / setup), "--hold", str(CASES / hold),
               "--pending", str(CASES / pending)]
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
    assert "no 'worst slack' line" in result.stdout
