import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "route"


def run(log, pending):
    command = [sys.executable, str(ROOT / "scripts" / "check_route.py"), "--level", "demo",
               "--log", str(CASES / log), "--pending", str(pending)]
    return subprocess.run(command, capture_output=True, text=True)


def test_clean_route_passes(tmp_path):
    assert run("clean.log", tmp_path / "none").returncode == 0


def test_violations_fail(tmp_path):
    result = run("dirty.log", tmp_path / "none")
    assert result.returncode == 1
    assert "3 violations" in result.stdout


def test_listed_violations_pass(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("demo.router_violations  3 left, a listed miss\n")
    assert run("dirty.log", pending).returncode == 0


def test_log_without_count_fails(tmp_path):
    result = run("no_count.log", tmp_path / "none")
    assert result.returncode == 1
    assert "no violation count" in result.stdout
