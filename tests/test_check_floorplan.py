import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LEFS = [
    FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
]


def dense(case, tmp_path):
    """A copy of a case with buffers in rows under the macros, so that the cells reach the target."""
    text = (CASES / case).read_text()
    header, rest = text.split("COMPONENTS ", 1)
    count, body = rest.split(" ;", 1)
    rows = range(3780, 441000, 3780)
    columns = range(4800, 690000, 12000)
    cells = ["    - fill_%d_%d sg13g2_buf_16 + PLACED ( %d %d ) N ;\n" % (x, y, x, y) for y in rows for x in columns]
    body = body.replace("\n", "\n" + "".join(cells), 1)
    path = tmp_path / case
    path.write_text("%sCOMPONENTS %d ;%s" % (header, int(count) + len(cells), body))
    return path


def check(def_file, config=ROOT / "flow/hag_part/config.mk", routed=False):
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(def_file),
               "--config", str(config), "--limits", str(ROOT / "signoff/hag_part.limits.toml"),
               "--lef", *map(str, LEFS)] + (["--routed"] if routed else [])
    return subprocess.run(command, capture_output=True, text=True)


def failed_rules(result):
    return [line.split(":")[0][5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]


def test_good_floorplan_passes(tmp_path):
    result = check(dense("floorplan_good.def", tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 rules failed" in result.stdout


def test_sparse_floorplan_fails():
    result = check(CASES / "floorplan_good.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert failed_rules(result) == ["utilisation"]


@pytest.mark.parametrize("case, rule", [
    ("floorplan_halo.def", "halo"),
    ("floorplan_pin_side.def", "pin sides"),
    ("floorplan_lane.def", "lane order"),
    ("floorplan_orientation.def", "macros"),
    ("floorplan_chain.def", "scan chains"),
])
def test_broken_floorplan_fails(case, rule, tmp_path):
    result = check(dense(case, tmp_path))
    assert result.returncode == 1, result.stdout + result.stderr
    assert failed_rules(result) == [rule]


def test_routed_layout_leaves_chains_to_simulation(tmp_path):
    broken = check(dense("floorplan_chain.def", tmp_path), routed=True)
    assert broken.returncode == 0, broken.stdout + broken.stderr
    assert "NOTE scan chains: not traced" in broken.stdout
    text = dense("floorplan_good.def", tmp_path).read_text()
    plain = tmp_path / "plain_flop.def"
    plain.write_text(text.replace("sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1", 1))
    result = check(plain, routed=True)
    assert failed_rules(result) == ["scan flops"], result.stdout + result.stderr


@pytest.mark.parametrize("settings, rule", [
    ("floorplan_top_layer.mk", "routing layers"),
    ("floorplan_chains.mk", "scan chains"),
])
def test_broken_settings_fail(settings, rule, tmp_path):
    result = check(dense("floorplan_good.def", tmp_path), CASES / settings)
    assert result.returncode == 1, result.stdout + result.stderr
    assert failed_rules(result) == [rule]


def test_missing_lef_fails(tmp_path):
    text = (CASES / "floorplan_good.def").read_text().replace("sg13g2_inv_1", "unknown_cell")
    (tmp_path / "unknown.def").write_text(text)
    result = check(tmp_path / "unknown.def")
    assert result.returncode != 0
    assert "no LEF" in result.stderr


TOP_DEF = """VERSION 5.8 ;
DESIGN hag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3500000 2100000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- u_part0 hag_part + PLACED ( 10000 30000 ) N ;
- u_part1 hag_part + PLACED ( 880000 30000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
"""

PART_LEF = """MACRO hag_part
  CLASS BLOCK ;
  SIZE 820 BY 1126 ;
END hag_part
"""


def test_top_channels_fail(tmp_path):
    (tmp_path / "hag.def").write_text(TOP_DEF)
    (tmp_path / "hag_part.lef").write_text(PART_LEF)
    (tmp_path / "pending").write_text("")
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(tmp_path / "hag.def"),
               "--config", str(ROOT / "flow/hag/config.mk"), "--limits", str(ROOT / "signoff/hag.limits.toml"),
               "--lef", str(LEFS[0]), str(LEFS[1]), str(tmp_path / "hag_part.lef"),
               "--pending", str(tmp_path / "pending")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "partition channels" in failed_rules(result)


@pytest.mark.parametrize("location, inside", [
    ("( 100000 730000 )", True),
    ("( 695290 824370 )", False),
    ("( 691290 824370 )", True),
])
def test_halo_follows_pin_edges(location, inside, tmp_path):
    # 5.6 um over the lower macro's pin edge, then 5 um and 1 um east of the
    # upper one, whose east edge has no pins.
    path = dense("floorplan_good.def", tmp_path)
    path.write_text(path.read_text().replace("inv_0 sg13g2_inv_1 + PLACED ( 750000 100000 )",
                                             "inv_0 sg13g2_inv_1 + PLACED %s" % location))
    result = check(path)
    assert failed_rules(result) == (["halo"] if inside else []), result.stdout
