import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "rules"


def run(source, target):
    command = [sys.executable, str(ROOT / "flow" / "scripts" / "scale_rules.py"), str(CASES / source), str(target), "1.12"]
    return subprocess.run(command, capture_output=True, text=True)


def test_capacitance_scaled_resistance_kept(tmp_path):
    result = run("good.rules", tmp_path / "out.rules")
    assert result.returncode == 0, result.stderr
    lines = (tmp_path / "out.rules").read_text().splitlines()
    assert "0.18 0.000112 0.000224 0.00034375" in lines
    assert "0.36 0 8.96e-05 0.00034375" in lines
    assert "0 0.26 0 0.0006875" in lines
    assert "2 rows scaled" in result.stdout


def test_short_row_fails(tmp_path):
    result = run("short_row.rules", tmp_path / "out.rules")
    assert result.returncode != 0
    assert "table row of 3 fields" in result.stderr
