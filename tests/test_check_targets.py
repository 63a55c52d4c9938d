"""The targets checker on a small lane and top written here, once right and once with each kind of fault."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

CHECKER = Path(__file__).resolve().parents[1] / "scripts" / "check_targets.py"

LEF = """MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END INVx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END INVx1_ASAP7_75t_SL
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END DFFHQNx1_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.2 BY 1.0 ;
END SDFHx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 1.0 BY 1.0 ;
END TAPCELL_ASAP7_75t_L
MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
END fakeram7_64x256
"""


def components(counts, orient="N"):
    lines = []
    for master, count in counts.items():
        for index in range(count):
            lines.append(f"- {master.lower()}_{index} {master} + PLACED ( {1000 * (index % 20)} 1000 ) {orient} ;")
    return lines


def def_text(design, die, rows, lines):
    return "\n".join([
        "VERSION 5.8 ;", f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;", *rows,
        f"COMPONENTS {len(lines)} ;", *lines, "END COMPONENTS", "END DESIGN", ""])


def lane_def(slvt=10):
    # 30 x 20 um core with one 100 um2 macro leaves 500 um2
    rows = [f"ROW ROW_{index} asap7sc7p5t 0 {1000 * index} N DO 30 BY 1 STEP 1000 0 ;" for index in range(20)]
    lines = ["- u_bank fakeram7_64x256 + FIXED ( 20000 10000 ) N ;"]
    lines += components({"INVx1_ASAP7_75t_R": 100, "INVx1_ASAP7_75t_SL": slvt, "SDFHx1_ASAP7_75t_L": 55,
                         "TAPCELL_ASAP7_75t_L": 5})
    return def_text("sge_lane", (30000, 20000), rows, lines)


def lane_netlist(inverters=189):
    # 189 inverters and 55 flops with their scan twins are 255 um2, 51% of 500 um2
    lines = ["module sge_lane (clk);", "  input clk;"]
    lines += [f"  INVx1_ASAP7_75t_R u_inv_{index} (.A(clk), .Y());" for index in range(inverters)]
    lines += [f"  DFFHQNx1_ASAP7_75t_L u_flop_{index} (.CLK(clk), .D(clk), .QN());" for index in range(55)]
    lines += ["  fakeram7_64x256 u_bank (.clk(clk));", "endmodule", ""]
    return "\n".join(lines)


def top_def(east_x=41000, die=(82000, 41000)):
    # two rows of two 30 x 20 um lanes, 10 um apart
    lines = []
    for index, (x, y, orient) in enumerate([(1000, 21000, "N"), (1000, 0, "FS"),
                                            (east_x, 21000, "N"), (east_x, 0, "FS")]):
        lines.append(f"- g_lane\\[{index}\\].u_lane sge_lane + FIXED ( {x} {y} ) {orient} ;")
    lines += components({"INVx1_ASAP7_75t_R": 20, "INVx1_ASAP7_75t_SL": 2, "TAPCELL_ASAP7_75t_L": 3})
    return def_text("sge_top", die, [], lines)


def signoff_report(name, drop, ran=True):
    report = {"top": name, "not_run": [] if ran else ["ir"], "figures": {}, "checks": {}}
    if ran:
        report["checks"]["ir"] = {"status": "pass", "figures": {} if drop is None else {"ir_drop_pct": drop}}
    return json.dumps(report)


@pytest.fixture
def inputs(tmp_path):
    files = {
        "cells.lef": LEF,
        "lane.def": lane_def(),
        "lane.v": lane_netlist(),
        "top.def": top_def(),
        "pkg.sv": "package sge_pkg;\n  localparam int N_LANES = 4;\nendpackage\n",
        "lane_signoff/report.json": signoff_report("sge_lane", 0.7),
        "top_signoff/report.json": signoff_report("sge_top", 2.0),
    }
    for name, text in files.items():
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / name).write_text(text)
    return tmp_path


def run_checker(folder, *extra):
    command = [sys.executable, str(CHECKER),
               "--lef", str(folder / "cells.lef"),
               "--lane-def", str(folder / "lane.def"),
               "--lane-netlist", str(folder / "lane.v"),
               "--top-def", str(folder / "top.def"),
               "--package", str(folder / "pkg.sv"),
               "--lane-signoff", str(folder / "lane_signoff"),
               "--top-signoff", str(folder / "top_signoff"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_design_passes(inputs):
    result = run_checker(inputs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS lane utilization: 51.0% of the scan netlist" in result.stdout
    assert "after the scan swap: 51.0%" in result.stdout
    assert "PASS channel: 10.00 um" in result.stdout
    assert "PASS top aspect: 2.00:1" in result.stdout
    assert "PASS IR sum: 2.70%" in result.stdout
    assert "4 x 165 + 22 = 682 in all" in result.stdout


def test_grown_netlist_fails_utilization(inputs):
    (inputs / "lane.v").write_text(lane_netlist(inverters=220))
    result = run_checker(inputs)
    assert result.returncode == 1
    assert "FAIL lane utilization: 57.2%" in result.stdout


def test_outline_rounded_a_row_up_fails_utilization(inputs):
    # As the lane outline stood before it was solved for 51%: 49.9% passed a 2-point tolerance
    (inputs / "lane.v").write_text(lane_netlist(inverters=184))
    result = run_checker(inputs)
    assert result.returncode == 1
    assert "FAIL lane utilization: 50.0% of the scan netlist, target 51.0% within 50.5 to 51.5%" in result.stdout


def test_later_revision_is_reported_beside_the_base(inputs):
    (inputs / "base.v").write_text(lane_netlist())
    (inputs / "lane.v").write_text(lane_netlist(inverters=209))
    result = run_checker(inputs, "--base-lane-netlist", str(inputs / "base.v"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "lane utilization against the base revision: 55.0% of the scan netlist, base 51.0%" in result.stdout


def test_scan_basis_is_checked_on_request(inputs):
    (inputs / "lane.v").write_text(lane_netlist(inverters=210))
    result = run_checker(inputs, "--utilization-basis", "scan")
    assert result.returncode == 1
    assert "FAIL lane utilization: 55.2% of the scan netlist" in result.stdout


def test_slvt_heavy_lane_fails(inputs):
    (inputs / "lane.def").write_text(lane_def(slvt=100))
    result = run_checker(inputs)
    assert result.returncode == 1
    assert "FAIL lane SLVT share: 39.2%" in result.stdout


def test_wide_channel_fails(inputs):
    (inputs / "top.def").write_text(top_def(east_x=46000, die=(87000, 41000)))
    result = run_checker(inputs)
    assert result.returncode == 1
    assert "FAIL channel: 15.00 um" in result.stdout


def test_square_top_fails(inputs):
    (inputs / "top.def").write_text(top_def(die=(82000, 82000)))
    result = run_checker(inputs)
    assert result.returncode == 1
    assert "FAIL top aspect: 1.00:1" in result.stdout


def test_ir_over_the_sum_fails(inputs):
    (inputs / "top_signoff" / "report.json").write_text(signoff_report("sge_top", 2.5))
    result = run_checker(inputs)
    assert result.returncode == 1
    assert "FAIL IR sum: 3.20%" in result.stdout


def test_ir_figure_as_a_record_is_read(inputs):
    report = json.loads(signoff_report("sge_top", None))
    report["checks"]["ir"]["figures"] = {"ir_drop_pct": {"value": 2.5, "recorded": False, "scale": None}}
    (inputs / "top_signoff" / "report.json").write_text(json.dumps(report))
    result = run_checker(inputs)
    assert result.returncode == 1
    assert "FAIL IR sum: 3.20%" in result.stdout


@pytest.mark.parametrize("report", [None, signoff_report("sge_top", 2.0, ran=False),
                                    signoff_report("sge_top", None), "{"])
def test_ir_without_a_figure_is_not_run(inputs, report):
    path = inputs / "top_signoff" / "report.json"
    if report is None:
        path.unlink()
    else:
        path.write_text(report)
    result = run_checker(inputs)
    assert result.returncode == 1
    assert "FAIL IR sum: not run" in result.stdout


def test_truncated_def_is_not_run(inputs):
    text = top_def().replace("END COMPONENTS\n", "")
    (inputs / "top.def").write_text(text)
    result = run_checker(inputs)
    assert result.returncode == 1
    assert "FAIL channels and aspect: not run" in result.stdout
    assert "FAIL cells as placed: not run" in result.stdout


def test_missing_lef_is_not_run(inputs):
    (inputs / "cells.lef").unlink()
    result = run_checker(inputs)
    assert result.returncode == 1
    assert "FAIL LEF: not run" in result.stdout
