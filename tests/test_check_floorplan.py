"""The floorplan checker on a small lane DEF written here, once right and once with a fault."""

import subprocess
import sys
from pathlib import Path

CHECKER = Path(__file__).resolve().parents[1] / "scripts" / "check_floorplan.py"

LEF = """MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 33.25 BY 46.8 ;
END fakeram7_64x256
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.36 BY 33.6 ;
END fakeregfile_128x64
MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 8.36 BY 28.0 ;
END fakeregfile_64x64
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 20.0 BY 27.0 ;
END SDFHx1_ASAP7_75t_R
"""


def lane_def(bank_west_orient="FN"):
    rows = "\n".join(f"ROW ROW_{index} asap7sc7p5t {0} {index * 270} N DO 370 BY 1 STEP 270 0 ;" for index in range(330))
    return f"""VERSION 5.8 ;
DESIGN sge_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 90000 ) ;
{rows}
COMPONENTS 8 ;
- u_bank0 fakeram7_64x256 + HALO 2000 2000 2000 2000 + FIXED ( 0 42000 ) {bank_west_orient} ;
- u_bank1 fakeram7_64x256 + HALO 2000 2000 2000 2000 + FIXED ( 66000 42000 ) N ;
- u_header fakeregfile_128x64 + HALO 2000 2000 2000 2000 + FIXED ( 0 2000 ) FN ;
- u_ranges fakeregfile_64x64 + HALO 2000 2000 2000 2000 + FIXED ( 91000 2000 ) N ;
- u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 3000 ) N ;
- u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 34000 3000 ) N ;
- u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 56000 3000 ) N ;
- u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 40000 42000 ) N ;
END COMPONENTS
PINS 3 ;
- seg_valid + NET seg_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 10000 0 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 90000 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 50000 0 ) N ;
END PINS
END DESIGN
"""


def run_checker(tmp_path, text):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "lane.def").write_text(text)
    (tmp_path / "config.mk").write_text("export MAX_ROUTING_LAYER = M6\nexport LANE_MACRO_HALO = 2\n")
    return subprocess.run([sys.executable, str(CHECKER), "--level", "lane", "--def", str(tmp_path / "lane.def"),
                           "--lef", str(tmp_path / "cells.lef"), "--config", str(tmp_path / "config.mk")],
                          capture_output=True, text=True)


def test_good_lane_passes(tmp_path):
    result = run_checker(tmp_path, lane_def())
    assert result.returncode == 0, result.stdout


def test_unmirrored_west_bank_fails(tmp_path):
    result = run_checker(tmp_path, lane_def(bank_west_orient="N"))
    assert result.returncode == 1
    assert "FAIL macro u_bank0 faces the centre" in result.stdout


def top_def(east_x=41000):
    lanes = [(1000, 21000, "N"), (1000, 0, "FS"), (east_x, 21000, "N"), (east_x, 0, "FS")]
    lines = [f"- g_lane\\[{index}\\].u_lane sge_lane + FIXED ( {x} {y} ) {orient} ;"
             for index, (x, y, orient) in enumerate(lanes)]
    return "\n".join(["VERSION 5.8 ;", "DESIGN sge_top ;", "UNITS DISTANCE MICRONS 1000 ;",
                      "DIEAREA ( 0 0 ) ( 82000 41000 ) ;", f"COMPONENTS {len(lines)} ;", *lines,
                      "END COMPONENTS", "PINS 0 ;", "END PINS", "END DESIGN", ""])


def run_top_checker(tmp_path, text, base):
    (tmp_path / "cells.lef").write_text("MACRO sge_lane\n  CLASS BLOCK ;\n  SIZE 30.0 BY 20.0 ;\nEND sge_lane\n")
    (tmp_path / "top.def").write_text(text)
    (tmp_path / "base.def").write_text(base)
    (tmp_path / "config.mk").write_text("export MAX_ROUTING_LAYER = M7\n")
    return subprocess.run([sys.executable, str(CHECKER), "--level", "top", "--lanes", "4",
                           "--def", str(tmp_path / "top.def"), "--base-def", str(tmp_path / "base.def"),
                           "--lef", str(tmp_path / "cells.lef"), "--config", str(tmp_path / "config.mk")],
                          capture_output=True, text=True)


def test_top_with_lanes_as_the_base_passes(tmp_path):
    result = run_top_checker(tmp_path, top_def(), top_def())
    assert result.returncode == 0, result.stdout
    assert "PASS lane g_lane\\[2\\].u_lane at (41.0, 21.0, 'N') as in the base floorplan" in result.stdout


def test_top_with_a_moved_lane_fails(tmp_path):
    result = run_top_checker(tmp_path, top_def(east_x=41432), top_def())
    assert result.returncode == 1
    assert "FAIL lane g_lane\\[2\\].u_lane at (41.432, 21.0, 'N') as in the base floorplan" in result.stdout
