"""The hand-off readback passes a file that stands alone and fails every other."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "handoff_sdc"
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIBRARY / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
           LIBRARY / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]


def read_back(sdc, tmp_path):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "read_sdc_check.py"),
                           "--sdc", str(CASES / sdc), "--top", "pair", "--netlist", str(CASES / "pair.v"),
                           "--liberty", *map(str, LIBERTY), "--log", str(tmp_path / "readback.log")],
                          capture_output=True, text=True)


def test_standalone_file_passes(tmp_path):
    result = read_back("standalone.sdc", tmp_path)
    assert result.returncode == 0, result.stdout
    assert "read-sdc: standalone.sdc: clock clk period 943.000000" in result.stdout
    assert "read-sdc: PASS" in result.stdout


@pytest.mark.parametrize("sdc, reason", [
    ("sources.sdc", "sources another file"),
    ("env_switch.sdc", "reads an environment variable"),
    ("reference_pin.sdc", "keeps a reference pin instead of a figure"),
    ("missing_port.sdc", "seg_tvalid"),
])
def test_file_that_does_not_stand_alone_fails(sdc, reason, tmp_path):
    result = read_back(sdc, tmp_path)
    assert result.returncode == 1, result.stdout
    assert reason in result.stdout
    assert f"read-sdc: FAIL, {CASES / sdc} does not stand alone" in result.stdout


def test_sourced_file_fails_in_the_session_alone(tmp_path):
    # The source sits behind a command that the word check can't see, so the
    # session's own guard must stop it.
    hidden = tmp_path / "hidden.sdc"
    hidden.write_text((CASES / "sources.sdc").read_text().replace("source [", "[string cat sou rce] ["))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "read_sdc_check.py"),
                             "--sdc", str(hidden), "--top", "pair", "--netlist", str(CASES / "pair.v"),
                             "--liberty", *map(str, LIBERTY)], capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "does not stand alone" in result.stdout


def test_missing_timer_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "read_sdc_check.py"),
                             "--sdc", str(CASES / "standalone.sdc"), "--top", "pair",
                             "--netlist", str(CASES / "pair.v"), "--liberty", *map(str, LIBERTY),
                             "--sta", str(tmp_path / "absent_sta")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "is not installed" in result.stdout
