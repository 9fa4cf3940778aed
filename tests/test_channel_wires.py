import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
COLUMNS = (0, 100000, 300000, 400000)
ROWS = (0, 150000, 300000, 450000)


def write_def(path, banks, nets):
    lines = ["VERSION 5.8 ;", "DESIGN hag ;", "UNITS DISTANCE MICRONS 1000 ;",
             "COMPONENTS %d ;" % len(banks)]
    lines += ["    - bank%d %s + FIXED ( %d %d ) N ;" % (index, BANK, x, y) for index, (x, y) in enumerate(banks)]
    lines += ["END COMPONENTS", "NETS %d ;" % len(nets)]
    for name, route in nets:
        lines += ["    - %s ( a Y ) ( b A )" % name, "      + ROUTED " + route, "    ;"]
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(def_file):
    command = [sys.executable, str(ROOT / "scripts/channel_wires.py"), "--def", str(def_file),
               "--bank", BANK, "--bank-size", "100", "50"]
    return subprocess.run(command, capture_output=True, text=True)


def test_counts_channel_layers_across_each_edge(tmp_path):
    banks = [(x, y) for x in COLUMNS for y in ROWS]
    nets = [
        ("south_west", "Metal3 ( 150000 80000 ) ( 250000 80000 )"),
        ("south_both", "Metal5 ( 150000 90000 ) ( 350000 * ) NEW Metal4 ( 350000 90000 ) ( 350000 20000 )"),
        ("south_metal2", "Metal2 ( 150000 100000 ) ( 250000 100000 )"),
        ("north_east", "Metal3 ( 250000 400000 ) ( 320000 400000 )"),
        ("over_bank", "Metal3 ( 150000 20000 ) ( 250000 20000 )"),
    ]
    def_file = tmp_path / "top.def"
    write_def(def_file, banks, nets)
    result = run(def_file)
    assert result.returncode == 0, result.stderr
    counts = [int(line.split(":")[-1].split()[0]) for line in result.stdout.splitlines()]
    assert counts == [2, 1, 0, 1]


def test_fails_without_sixteen_banks(tmp_path):
    banks = [(x, y) for x in COLUMNS for y in ROWS][:15]
    def_file = tmp_path / "top.def"
    write_def(def_file, banks, [("net", "Metal3 ( 150000 80000 ) ( 250000 80000 )")])
    result = run(def_file)
    assert result.returncode != 0
    assert "15 banks" in result.stderr
