"""The spare report on the placed lane, as built, changed and damaged, and the reach table it reads."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
LANE_BASE = ROOT / "build" / "sge_lane"
PLACED_LANE = LANE_BASE / "results" / "asap7" / "sge_lane" / "base" / "3_place.odb"
RECORD = LANE_BASE / "reports" / "asap7" / "sge_lane" / "base" / "3_spares.rpt"
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"

needs_placed_lane = pytest.mark.skipif(
    not PLACED_LANE.exists(),
    reason=f"{PLACED_LANE.relative_to(ROOT)} is absent; make lane-place builds it, as CI does")


def run_report(tmp_path, target, *settings):
    return subprocess.run(["make", "--no-print-directory", "-f", "scripts/checks.mk", target,
                           "SPARE_LEVELS=lane", "SPARE_STAGE=3_place", f"SPARE_DIR={tmp_path}",
                           f"SPARE_LANE_REPORT={tmp_path / 'lane.rpt'}", "CHECK_THREADS=1", *settings],
                          cwd=ROOT, capture_output=True, text=True)


@needs_placed_lane
def test_placed_lane_passes(tmp_path):
    result = run_report(tmp_path, "spare-report")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare-report: SPARE REPORT PASS" in result.stdout
    assert (tmp_path / "lane.rpt").read_text().splitlines()[-1] == "SPARE REPORT PASS"


@needs_placed_lane
def test_deleted_spare_fails(tmp_path):
    faults = run_report(tmp_path, "spare-report-faults")
    assert faults.returncode == 0, faults.stdout + faults.stderr
    deleted = re.search(r"^spare-fault: deleted (\S+)$", faults.stdout, re.M).group(1)

    result = run_report(tmp_path, "spare-report", f"SPARE_LANE_LAYOUT={tmp_path / 'faults' / 'lane_deleted.odb'}")
    assert result.returncode != 0
    assert f"spare-report: {deleted} is missing" in result.stdout
    assert re.search(r"^spare-report: SPARE REPORT FAIL: \d+ problems?$", result.stdout, re.M)


@needs_placed_lane
def test_unread_record_line_fails(tmp_path):
    record = tmp_path / "3_spares.rpt"
    record.write_text(RECORD.read_text() + "segments spare_segments_NOR4xp75_0 NOR4xp75_ASAP7_75t_L\n")
    result = run_report(tmp_path, "spare-report", f"SPARE_LANE_RECORD={record}")
    assert result.returncode != 0
    assert "not understood: segments spare_segments_NOR4xp75_0 NOR4xp75_ASAP7_75t_L" in result.stdout


# A change of one pin on the placed lane: the first spare NOR4 of the record
# takes test_mode on its input A.
def changed_lane(tmp_path):
    spare = next(fields[1] for fields in (line.split() for line in RECORD.read_text().splitlines())
                 if fields and not fields[0].startswith("#") and fields[2].startswith("NOR4"))
    layout = tmp_path / "changed.odb"
    copy = (f"changed-copy: ; $(call spare_fault,{PLACED_LANE},connect,{spare},{layout},test_mode)")
    result = subprocess.run(["make", "--no-print-directory", "-f", "scripts/checks.mk", "--eval", copy,
                             "changed-copy", "CHECK_THREADS=1"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"spare-fault: connected {spare}/A to test_mode" in result.stdout
    return spare, layout


@needs_placed_lane
def test_changed_lane_passes_with_its_record(tmp_path):
    spare, layout = changed_lane(tmp_path)
    connections = tmp_path / "eco_connections.tsv"
    connections.write_text(f"# instance, pin, net\n{spare}\tA\ttest_mode\n")
    result = run_report(tmp_path, "spare-report", f"SPARE_LANE_LAYOUT={layout}",
                        f"SPARE_LANE_CONNECTIONS={connections}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare-report: SPARE REPORT PASS" in result.stdout
    assert re.search(r"^spare-report: left for a next change: \d+ of 6 counter groups", result.stdout, re.M)
    assert re.search(r"^1 of \d+ spare cells used", (tmp_path / "lane.rpt").read_text(), re.M)


@needs_placed_lane
def test_connection_against_the_record_fails(tmp_path):
    spare, layout = changed_lane(tmp_path)
    connections = tmp_path / "eco_connections.tsv"
    connections.write_text(f"{spare}\tA\tscan_en\n")
    result = run_report(tmp_path, "spare-report", f"SPARE_LANE_LAYOUT={layout}",
                        f"SPARE_LANE_CONNECTIONS={connections}")
    assert result.returncode != 0
    assert f"spare-report: {spare}/A is on test_mode, recorded on scan_en" in result.stdout


@needs_placed_lane
def test_unrecorded_connection_fails(tmp_path):
    spare, layout = changed_lane(tmp_path)
    connections = tmp_path / "eco_connections.tsv"
    connections.write_text(f"{spare}\tA\ttest_mode\n")
    faults = run_report(tmp_path, "spare-report-faults", f"SPARE_LANE_LAYOUT={layout}",
                        f"SPARE_LANE_CONNECTIONS={connections}")
    assert faults.returncode == 0, faults.stdout + faults.stderr
    assert re.search(r"^spare-report-faults: lane_unrecorded fails with '\S+/'$", faults.stdout, re.M)
    assert "lane_deleted" not in faults.stdout


@needs_placed_lane
def test_unread_connection_line_fails(tmp_path):
    connections = tmp_path / "eco_connections.tsv"
    connections.write_text("spare_segments_a_NOR4xp75_0 A test_mode\n")
    result = run_report(tmp_path, "spare-report", f"SPARE_LANE_CONNECTIONS={connections}")
    assert result.returncode != 0
    assert "connection record line 1 not understood: spare_segments_a_NOR4xp75_0 A test_mode" in result.stdout


def run_reach(tmp_path, sdc, *options):
    output = tmp_path / "reach.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "spare_reach.py"),
                             "--liberty", str(LIBRARY / "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"),
                             "--masters", "NOR4xp25_ASAP7_75t_L", "NOR4xp75_ASAP7_75t_L",
                             "--sdc", str(sdc), "--rc", str(LIBRARY.parents[1] / "setRC.tcl"),
                             "--output", str(output), *options], capture_output=True, text=True)
    return result, output


# At SS the weak 4-input NOR reaches a 150 ps edge at about 3 fF with a sharp
# input, and the strong one at about three times that.
def test_nor4_loads_at_the_slew_limit(tmp_path):
    result, output = run_reach(tmp_path, ROOT / "constraints" / "sge_lane.func.sdc", "--input-slew", "20")
    assert result.returncode == 0, result.stderr
    table = {fields[0]: fields[1:] for fields in (line.split() for line in output.read_text().splitlines())
             if fields and not fields[0].startswith("#")}
    assert table["max_transition_ps"] == ["150"]
    assert 2.6 < float(table["NOR4xp25_ASAP7_75t_L"][0]) < 3.2
    assert 8.0 < float(table["NOR4xp75_ASAP7_75t_L"][0]) < 9.5


def test_reach_without_slew_limit_fails(tmp_path):
    sdc = tmp_path / "no_limit.sdc"
    sdc.write_text("set_max_fanout 32 [current_design]\n")
    result, output = run_reach(tmp_path, sdc)
    assert result.returncode != 0
    assert "0 design-wide set_max_transition lines, not one" in result.stderr
    assert not output.exists()


def test_reach_of_an_unknown_master_fails(tmp_path):
    result, output = run_reach(tmp_path, ROOT / "constraints" / "sge_lane.func.sdc", "--masters", "NOR5x1_ASAP7_75t_L")
    assert result.returncode != 0
    assert "no cell matches NOR5x1_ASAP7_75t_L" in result.stderr
