import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "handoff"


def compare(name, liberty, views="views.txt"):
    command = [sys.executable, str(ROOT / "scripts" / "handoff_check.py"), "compare",
               "--signoff", str(CASES / "no_report.json"), "--record", str(CASES / "record.csv"),
               "--tolerance-pct", "2", "--setup", str(CASES / "setup_slow.txt"),
               "--hold", str(CASES / "hold_fast.txt"), "--views", str(CASES / views),
               "--level", "demo", "--name", name, "--liberty", f"slow={CASES / liberty}"]
    return subprocess.run(command, capture_output=True, text=True)


def test_read_back_within_record_passes():
    result = compare("demo", "clock_tree.lib")
    assert result.returncode == 0, result.stdout
    assert "insertion at clk_i, slow: 2.100 to 2.900 ns" in result.stdout
    assert "handoff check: PASS" in result.stdout


def test_record_of_another_name_fails():
    result = compare("other", "clock_tree.lib")
    assert result.returncode == 1
    assert "no sign-off figures of other" in result.stdout


def test_view_without_clock_tree_path_fails():
    result = compare("demo", "no_max_clock_tree.lib")
    assert result.returncode == 1
    assert "no max_clock_tree_path at clk_i" in result.stdout


def test_views_without_outline_fail():
    result = compare("demo", "clock_tree.lib", views="views_no_outline.txt")
    assert result.returncode == 1
    assert "no outline of the top" in result.stdout
