import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE_NETLIST = ROOT / "build" / "equiv" / "case_synth" / "hag_skid.v"
FAULT_DIR = ROOT / "build" / "equiv" / "case_fault_netlist"


def make(*arguments):
    command = ["make", "--no-print-directory", "-C", str(ROOT), *arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def plant_fault(source, target):
    text = source.read_text()
    gate = re.search(r"^(\s*)sg13g2_nand2_1(\s)", text, re.MULTILINE)
    assert gate, f"no two-input NAND in {source} to turn into a NOR"
    target.write_text(text[:gate.start()] + gate.group(1) + "sg13g2_nor2_1" + gate.group(2) + text[gate.end():])


def test_synthesized_case_is_proved():
    result = make("equiv-case")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "equivalence: case proved" in result.stdout


def test_planted_fault_is_found():
    built = make(str(CASE_NETLIST.relative_to(ROOT)))
    assert built.returncode == 0, built.stdout + built.stderr

    FAULT_DIR.mkdir(parents=True, exist_ok=True)
    faulty = FAULT_DIR / CASE_NETLIST.name
    plant_fault(CASE_NETLIST, faulty)

    result = make("equiv-case", "EQUIV_CASE_NAME=case_fault", f"EQUIV_CASE_NETLIST={faulty.relative_to(ROOT)}")
    assert result.returncode != 0, result.stdout
    assert "equivalence: case_fault differs from its RTL" in result.stdout, result.stdout + result.stderr
