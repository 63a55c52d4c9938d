"""The flat timing rule: missing inputs, and the port budgets on a small two-lane top."""

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


CASE = ROOT / "tests" / "cases" / "flat_timing"


def run_flat_timing(tmp_path, *settings, environment=None):
    return subprocess.run(["make", "--no-print-directory", "-f", "scripts/checks.mk", "flat-timing",
                           f"FLAT_DIR={tmp_path}", *settings], cwd=ROOT, capture_output=True, text=True,
                          env=environment)


def run_case(tmp_path, input_budget, output_budget):
    environment = dict(os.environ, CASE_INPUT_BUDGET=str(input_budget), CASE_OUTPUT_BUDGET=str(output_budget))
    return run_flat_timing(tmp_path, f"TOP_SDC={CASE / 'budgets.sdc'}",
                           f"FLAT_TOP_NETLIST={CASE / 'sge_top.v'}", f"FLAT_LANE_NETLIST={CASE / 'sge_lane.v'}",
                           f"FLAT_TOP_SPEF={CASE / 'sge_top.spef'}", f"FLAT_LANE_SPEF={CASE / 'sge_lane.spef'}",
                           "CHECK_THREADS=1", environment=environment)


def test_missing_netlist_fails(tmp_path):
    result = run_flat_timing(tmp_path, f"FLAT_TOP_NETLIST={tmp_path / 'absent.v'}")
    assert result.returncode != 0
    assert f"flat-timing: FAIL, FLAT_TOP_NETLIST: {tmp_path / 'absent.v'} is missing" in result.stdout


def test_unknown_wire_model_fails(tmp_path):
    netlist = tmp_path / "present.v"
    netlist.write_text("module sge_top; endmodule\n")
    result = run_flat_timing(tmp_path, f"FLAT_TOP_NETLIST={netlist}", f"FLAT_LANE_NETLIST={netlist}",
                             "FLAT_WIRES=estimated")
    assert result.returncode != 0
    assert "flat-timing: FAIL, FLAT_WIRES is spef or ideal, not estimated" in result.stdout


# In the case, the lanes' flops sit six clock buffers behind the top's. Counted
# from the top's registers, an output budget over about 800 ps misses setup at SS.
# Counted from the mean of all registers, the same budgets read setup to the
# output about 100 ps kinder and hold about 110 ps harsher.

def test_case_within_budgets_passes(tmp_path):
    result = run_case(tmp_path, 400, 400)
    assert result.returncode == 0, result.stdout
    assert "flat-timing: PASS at SS" in result.stdout
    assert "flat-timing: PASS at FF" in result.stdout


def test_output_budget_counts_from_top_registers(tmp_path):
    result = run_case(tmp_path, 400, 850)
    assert result.returncode != 0
    assert "flat-timing: FAIL at SS: setup to outputs" in result.stdout


def test_input_over_budget_fails(tmp_path):
    result = run_case(tmp_path, 930, 400)
    assert result.returncode != 0
    assert "flat-timing: FAIL at SS: setup from inputs" in result.stdout
