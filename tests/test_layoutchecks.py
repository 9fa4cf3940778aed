import os
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "layoutchecks"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
TECH_LEF = KIT / "lef" / "sg13g2_tech.lef"
SLOW_LIB = KIT / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"


def script(name, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / name), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True)


def pending(tmp_path, key):
    path = tmp_path / "pending"
    path.write_text(f"{key}  measured in a test\n")
    return path


# ELECTROMIGRATION
def em(ir, tmp_path, layout=CASES / "grid.def", pending_file=None):
    return script("check_em.py", "--name", "grid", "--ir", ir, "--nets", "VDD", "--def", layout,
                  "--tech-lef", TECH_LEF, "--key", "em_grid", "--pending", pending_file or tmp_path / "none")


def changed_rows(tmp_path, old, new):
    (tmp_path / "VDD.current.csv").write_text((CASES / "VDD.current.csv").read_text().replace(old, new))
    return tmp_path


def test_em_within_limits_passes(tmp_path):
    result = em(CASES, tmp_path)
    assert result.returncode == 0, result.stdout
    assert "worst 68.2% of the limit, 0 over it: PASS" in result.stdout


def test_em_wire_over_limit_fails(tmp_path):
    result = em(CASES / "over", tmp_path)
    assert result.returncode == 1
    assert "136.4%" in result.stdout and "FAIL (no row em_grid" in result.stdout


def test_em_listed_miss_is_pending(tmp_path):
    result = em(CASES / "over", tmp_path, pending_file=pending(tmp_path, "em_grid"))
    assert result.returncode == 0
    assert "PENDING (em_grid" in result.stdout


def test_em_via_current_is_shared_by_its_cuts(tmp_path):
    ir = changed_rows(tmp_path, "Metal2,50.0000,10.0000,1.000e-03", "Metal2,50.0000,10.0000,2.500e-03")
    result = em(ir, tmp_path)
    assert result.returncode == 1
    assert "0.5000  mA/cut  125.0%" in result.stdout


def test_em_segment_off_the_layout_fails(tmp_path):
    ir = changed_rows(tmp_path, "Metal1,10.0000,10.0000,Metal1,49.0000,10.0000", "Metal1,10.0000,50.0000,Metal1,49.0000,50.0000")
    result = em(ir, tmp_path)
    assert result.returncode == 1
    assert "cannot run" in result.stdout and "lie on no wire or via" in result.stdout


def test_em_via_joined_to_nearby_nodes_passes(tmp_path):
    ir = changed_rows(tmp_path, "Metal1,49.0000,10.0000,Metal2,50.0000,10.0000", "Metal1,47.0000,10.0000,Metal2,50.0000,13.0000")
    result = em(ir, tmp_path)
    assert result.returncode == 0, result.stdout


def test_em_via_row_far_from_any_via_fails(tmp_path):
    ir = changed_rows(tmp_path, "Metal1,49.0000,10.0000,Metal2,50.0000,10.0000", "Metal1,30.0000,10.0000,Metal2,50.0000,30.0000")
    result = em(ir, tmp_path)
    assert result.returncode == 1
    assert "lie on no wire or via" in result.stdout


def test_em_unparsed_row_fails(tmp_path):
    ir = changed_rows(tmp_path, "3.000e-04", "nan?")
    result = em(ir, tmp_path)
    assert result.returncode == 1
    assert "unparsed number" in result.stdout


def test_em_missing_current_file_fails(tmp_path):
    result = em(tmp_path, tmp_path)
    assert result.returncode == 1
    assert "no current file" in result.stdout


# TOPMETAL2 SPACING
def tm2(tmp_path, layout=None, gds=None, pending_file=None):
    source = ["--gds", gds] if gds else ["--def", layout, "--tech-lef", TECH_LEF]
    return script("check_tm2_spacing.py", "--name", "case", *source, "--pending", pending_file or tmp_path / "none")


def changed_def(tmp_path, old, new):
    path = tmp_path / "changed.def"
    text = (CASES / "wide.def").read_text()
    assert old in text
    path.write_text(text.replace(old, new))
    return path


def test_tm2_narrow_straps_pass(tmp_path):
    result = tm2(tmp_path, CASES / "straps.def")
    assert result.returncode == 0, result.stdout
    assert "widest line 4.80 um, 0 wider than 5 um" in result.stdout


def test_tm2_wide_strap_too_close_fails(tmp_path):
    result = tm2(tmp_path, CASES / "wide.def")
    assert result.returncode == 1
    assert "1 places under 5 um" in result.stdout and "FAIL" in result.stdout


def test_tm2_listed_miss_is_pending(tmp_path):
    result = tm2(tmp_path, CASES / "wide.def", pending_file=pending(tmp_path, "tm2_spacing"))
    assert result.returncode == 0
    assert "PENDING (tm2_spacing" in result.stdout


def test_tm2_short_parallel_run_passes(tmp_path):
    layout = changed_def(tmp_path, "( 10000 28800 ) ( 190000 28800 )", "( 10000 28800 ) ( 50000 28800 )")
    result = tm2(tmp_path, layout)
    assert result.returncode == 0, result.stdout


def test_tm2_overlapping_straps_form_a_wide_line(tmp_path):
    layout = changed_def(tmp_path, "TopMetal2 6000 + SHAPE STRIPE ( 10000 19400 ) ( 190000 19400 )",
                         "TopMetal2 4800 + SHAPE STRIPE ( 10000 20000 ) ( 190000 20000 )\n"
                         "      NEW TopMetal2 4800 + SHAPE STRIPE ( 10000 18800 ) ( 190000 18800 )")
    result = tm2(tmp_path, layout)
    assert result.returncode == 1
    assert "widest line 6.00 um" in result.stdout


def test_tm2_gds_wide_strap_too_close_fails(tmp_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    metal = layout.layer(134, 0)
    top.shapes(metal).insert(db.Box(10000, 16400, 190000, 22400))
    top.shapes(metal).insert(db.Box(10000, 26400, 190000, 31200))
    layout.write(str(tmp_path / "case.gds"))
    result = tm2(tmp_path, gds=tmp_path / "case.gds")
    assert result.returncode == 1
    assert "1 places under 5 um" in result.stdout


def test_tm2_missing_layout_fails(tmp_path):
    result = tm2(tmp_path, tmp_path / "absent.def")
    assert result.returncode == 1
    assert "cannot run" in result.stdout


# FLAT TIMING
# A top of two registers around a partition of one, written for each test.
PART_NETLIST = """module tiny_part (clk_i, rst_ni, d_i, q_o);
  input clk_i;
  input rst_ni;
  input d_i;
  output q_o;
  wire d_buf;

  sg13g2_buf_1 u_in (.A(d_i), .X(d_buf));
  sg13g2_dfrbpq_1 u_q (.CLK(clk_i), .D(d_buf), .RESET_B(rst_ni), .Q(q_o));
endmodule
"""

TOP_NETLIST = """module tiny (clk_i, rst_ni, d_i, q_o);
  input clk_i;
  input rst_ni;
  input d_i;
  output q_o;
  wire launch;
  wire back;

  sg13g2_dfrbpq_1 u_launch (.CLK(clk_i), .D(d_i), .RESET_B(rst_ni), .Q(launch));
  tiny_part u_part0 (.clk_i(clk_i), .rst_ni(rst_ni), .d_i(launch), .q_o(back));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk_i), .D(back), .RESET_B(rst_ni), .Q(q_o));
endmodule
"""

PART_NETS = [("d_i", "d_i I", ["u_in:A I"]), ("d_buf", "u_in:X O", ["u_q:D I"]), ("q_o", "u_q:Q O", ["q_o O"]),
             ("clk_i", "clk_i I", ["u_q:CLK I"]), ("rst_ni", "rst_ni I", ["u_q:RESET_B I"])]
TOP_NETS = [("d_i", "d_i I", ["u_launch:D I"]), ("launch", "u_launch:Q O", ["u_part0:d_i I"]),
            ("back", "u_part0:q_o O", ["u_capture:D I"]), ("q_o", "u_capture:Q O", ["q_o O"]),
            ("clk_i", "clk_i I", ["u_launch:CLK I", "u_part0:clk_i I", "u_capture:CLK I"]),
            ("rst_ni", "rst_ni I", ["u_launch:RESET_B I", "u_part0:rst_ni I", "u_capture:RESET_B I"])]


def spef(design, nets):
    """A SPEF with 2 fF and 10 ohm from the driver to each load."""
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
             "*L_UNIT 1 HENRY", ""]
    kind = lambda node: "*I" if ":" in node else "*P"
    for name, driver, loads in nets:
        lines += [f"*D_NET {name} {0.002 * len(loads):g}", "*CONN", f"{kind(driver)} {driver}"]
        lines += [f"{kind(load)} {load}" for load in loads]
        lines += ["*CAP"] + [f"{i} {load.split()[0]} 0.002" for i, load in enumerate(loads, 1)]
        lines += ["*RES"] + [f"{i} {driver.split()[0]} {load.split()[0]} 10" for i, load in enumerate(loads, 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def flat(tmp_path, sdc="tiny.sdc", part_spef="part.spef"):
    (tmp_path / "part.v").write_text(PART_NETLIST)
    (tmp_path / "top.v").write_text(TOP_NETLIST)
    (tmp_path / "part.spef").write_text(spef("tiny_part", PART_NETS))
    (tmp_path / "top.spef").write_text(spef("tiny", TOP_NETS))
    environment = dict(os.environ, FLAT_LIBS=str(SLOW_LIB), FLAT_TOP="tiny", FLAT_PARTS="u_part0",
                       FLAT_TOP_NETLIST=str(tmp_path / "top.v"), FLAT_PART_NETLIST=str(tmp_path / "part.v"),
                       FLAT_TOP_SPEF=str(tmp_path / "top.spef"), FLAT_PART_SPEF=str(tmp_path / part_spef),
                       FLAT_PARASITICS="extracted", FLAT_SDC=str(CASES / "flat" / sdc), FLAT_MODE="func",
                       FLAT_CORNER="slow", FLAT_LISTED="5", FLAT_RESULT=str(tmp_path / "func_slow.txt"))
    with open(tmp_path / "func_slow.log", "w") as log:
        timer = subprocess.run([shutil.which("sta") or "sta", "-no_init", "-no_splash", "-exit",
                                str(ROOT / "scripts" / "flat_timing.tcl")], env=environment, stdout=log,
                               stderr=subprocess.STDOUT)
    return timer.returncode


def judge(tmp_path):
    return script("flat_timing.py", "--name", "tiny", "--dir", tmp_path, "--modes", "func", "--corners", "slow",
                  "--pending", tmp_path / "none")


def test_flat_timing_met_passes(tmp_path):
    assert flat(tmp_path) == 0
    result = judge(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "u_launch/Q -> u_part0/u_q/D" in result.stdout


def test_flat_timing_missed_fails(tmp_path):
    assert flat(tmp_path, sdc="tight.sdc") == 0
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "FAIL (no row flat_timing" in result.stdout


def test_flat_timing_cut_short_fails(tmp_path):
    assert flat(tmp_path) == 0
    result_file = tmp_path / "func_slow.txt"
    result_file.write_text(result_file.read_text().replace("end\n", ""))
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "stopped before its end" in result.stdout


def test_flat_timing_missing_parasitics_fails(tmp_path):
    assert flat(tmp_path, part_spef="absent.spef") != 0
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "cannot run" in result.stdout


def test_flat_timing_timer_warning_fails(tmp_path):
    assert flat(tmp_path) == 0
    with open(tmp_path / "func_slow.log", "a") as log:
        log.write("Warning 1656: top.spef line 32, pin launch not found.\n")
    result = judge(tmp_path)
    assert result.returncode == 1
    assert "warnings or errors" in result.stdout


def test_flat_timing_listed_miss_is_pending(tmp_path):
    assert flat(tmp_path, sdc="tight.sdc") == 0
    result = script("flat_timing.py", "--name", "tiny", "--dir", tmp_path, "--modes", "func", "--corners", "slow",
                    "--pending", pending(tmp_path, "flat_timing"))
    assert result.returncode == 0
    assert "PENDING (flat_timing" in result.stdout
