"""The flow's constraint check fails on each pattern that matches nothing and passes a clean file."""

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ROOT / "flow" / "scripts" / "checks.tcl"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef", PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"]
LIBRARY = PLATFORM / "lib" / "NLDM"
LIBERTY = [LIBRARY / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
           LIBRARY / "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"]

NETLIST = """\
module pair (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire d;
  AND2x2_ASAP7_75t_L u_and (.A(a), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(clk), .D(d), .QN(q));
endmodule
"""

CLEAN = """\
create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk -max 100 [get_ports {a b}]
set_input_delay -clock clk -min 0 [get_ports {a b}]
set_output_delay -clock clk -max 100 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
set_load 2 [get_nets -of_objects [get_pins u_and/Y]]
set_load 2 [get_ports -quiet {q scan_out*}]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells {*/AND2x2_ASAP7_75t_L */DFFHQNx1_ASAP7_75t_L}]
"""

SESSION = """\
foreach lef {{{lef}}} {{
  read_lef $lef
}}
foreach liberty {{{liberty}}} {{
  read_liberty $liberty
}}
read_verilog {netlist}
link_design pair
source {checks}
if {{[catch {{check_constraints {sdc} {report}}} message]}} {{
  puts "constraint-check: FAIL, $message"
  exit 1
}}
puts "constraint-check: PASS"
"""


def check(tmp_path, sdc_text, sdc_name="pair.sdc"):
    netlist = tmp_path / "pair.v"
    netlist.write_text(NETLIST)
    sdc = tmp_path / sdc_name
    if sdc_text is not None:
        sdc.write_text(sdc_text)
    session = tmp_path / "session.tcl"
    session.write_text(SESSION.format(lef=" ".join(map(str, LEF)), liberty=" ".join(map(str, LIBERTY)),
                                      netlist=netlist, checks=CHECKS, sdc=sdc, report=tmp_path / "gaps.rpt"))
    return subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(session)],
                          cwd=tmp_path, capture_output=True, text=True)


def test_clean_file_passes(tmp_path):
    result = check(tmp_path, CLEAN)
    assert result.returncode == 0, result.stdout
    assert "constraint-check: PASS" in result.stdout
    assert "constraints:" not in result.stdout


@pytest.mark.parametrize("line, miss", [
    ("set_input_delay -clock clk -max 100 [get_ports {a apb_gone*}]",
     "nothing matches apb_gone* in get_ports {a apb_gone*}"),
    ("set_load 2 [get_ports out_gone]", "nothing matches get_ports out_gone"),
    ("set_max_delay 500 -to [get_pins {u_reg/D u_reg/E}]", "nothing matches u_reg/E in get_pins {u_reg/D u_reg/E}"),
    ("set_false_path -hold -from [get_clocks {clk pclk}]", "nothing matches pclk in get_clocks {clk pclk}"),
    ("set_timing_derate -late -cell_delay 1.1 [get_lib_cells {*/AND2x2_ASAP7_75t_L */ANDx9_GONE}]",
     "nothing matches */ANDx9_GONE in get_lib_cells"),
    ("set_load 2 [get_nets -of_objects [get_pins u_and/Y] d]", "patterns beside -of_objects are ignored"),
])
def test_pattern_that_matches_nothing_fails(tmp_path, line, miss):
    result = check(tmp_path, CLEAN + line + "\n")
    assert result.returncode == 1, result.stdout
    assert f"constraints: {miss}" in result.stdout
    assert "has patterns that match nothing (1)" in result.stdout


def test_missing_file_fails(tmp_path):
    result = check(tmp_path, None, "absent.sdc")
    assert result.returncode == 1, result.stdout
    assert "constraint-check: FAIL, constraints:" in result.stdout


def test_pattern_that_cannot_be_searched_alone_fails(tmp_path):
    # A braced pattern with a space could only be searched inside its list.
    result = check(tmp_path, CLEAN + "set_load 2 [get_ports {q {b c}}]\n")
    assert result.returncode == 1, result.stdout
    assert "pattern 'b c' can't be searched alone" in result.stdout
