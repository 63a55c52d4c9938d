"""The flat timing rule stops with a clear message when an input is missing."""

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run_flat_timing(tmp_path, *settings):
    return subprocess.run(["make", "--no-print-directory", "-f", "scripts/checks.mk", "flat-timing",
                           f"FLAT_DIR={tmp_path}", *settings], cwd=ROOT, capture_output=True, text=True)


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
