"""The committed bump feed points against a fresh run of their generator."""

import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
GENERATOR = ROOT / "scripts" / "bump_sources.py"
COMMITTED = ROOT / "signoff" / "sge_top.bumps.toml"


def test_committed_points_are_generated(tmp_path):
    fresh = tmp_path / "bumps.toml"
    subprocess.run([sys.executable, GENERATOR, "--output", fresh], check=True)

    committed = tomllib.loads(COMMITTED.read_text())["power"]["sources"]
    generated = tomllib.loads(fresh.read_text())["power"]["sources"]
    assert sorted(generated) == ["VDD", "VSS"]
    for net in generated:
        assert generated[net], f"no {net} points"
        assert generated[net] == committed[net], f"{net} points differ from the generator's"
    assert fresh.read_text() == COMMITTED.read_text()
