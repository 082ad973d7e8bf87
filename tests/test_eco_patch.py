import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run_patch(tmp_path, expect):
    out = tmp_path / "patch.tsv"
    command = [sys.executable, str(ROOT / "scripts" / "eco_patch.py"), "--new", str(CASES / "eco_new.v"),
               "--routed", str(CASES / "eco_routed.v"), "--lef", str(CASES / "eco_cells.lef"),
               "--lib", str(CASES / "eco_cells.lib"), "--expect", *expect, "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, out


def test_changed_cone_and_new_register(tmp_path):
    result, out = run_patch(tmp_path, ["r2$_DFF_P_", "r3$_DFF_P_"])
    assert result.returncode == 0, result.stdout + result.stderr
    lines = [line.split("\t") for line in out.read_text().splitlines()]
    assert ["register", "r3$_DFF_P_", "SDFHx1_ASAP7_75t_R"] in lines
    cells = [line for line in lines if line[0] == "cell"]
    assert [cell[2] for cell in cells] == ["OR2x2_ASAP7_75t_R"]
    # the new register's AND exists in the routed netlist and is reused
    assert ["connect_driver", "r3$_DFF_P_", "D", "_10_", "Y", "both"] in lines
    assert any(line[:3] == ["reconnect", "r2$_DFF_P_", "D"] for line in lines)


def test_unexpected_change_stops(tmp_path):
    result, _ = run_patch(tmp_path, ["r2$_DFF_P_"])
    assert result.returncode != 0
    assert "not the expected" in result.stdout + result.stderr
