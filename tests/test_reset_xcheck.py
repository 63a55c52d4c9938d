"""The four-state reset check on a copy of the RTL whose lane output valid flop has lost its reset."""

import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RESET_LINE = "    if (!rst_n) begin\n      out_valid <= 1'b0;\n"


def test_unreset_valid_flop_is_caught(tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    trim = tmp_path / "rtl" / "sge_trim.sv"
    text = trim.read_text()
    assert text.count(RESET_LINE) == 1, "the lane output valid flop no longer has this reset"
    trim.write_text(text.replace(RESET_LINE, "    if (!rst_n) begin\n"))

    result = subprocess.run(["make", "--no-print-directory", "-f", "scripts/checks.mk", "reset-xcheck",
                             f"XCHECK_SOURCE={tmp_path}", f"XCHECK_DIR={tmp_path / 'run'}"],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
    assert "reset-xcheck: out_tvalid unknown" in result.stdout
    assert "reset-xcheck: PASS" not in result.stdout
