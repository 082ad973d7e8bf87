import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def check(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_trunk.py"), *map(str, arguments)],
                          capture_output=True, text=True)


def test_planned_trunk_passes():
    result = check(CASES / "trunk_clean.v")
    assert result.returncode == 0, result.stdout
    assert "trunk: 2 repeaters, 1 delay cells, 1 local roots" in result.stdout


def test_repair_buffer_on_the_trunk_fails():
    result = check(CASES / "trunk_stray.v")
    assert result.returncode == 1
    assert "FAIL: load_slew7 (BUFx2_ASAP7_75t_R) stands on the trunk" in result.stdout


def test_no_trunk_fails():
    result = check(CASES / "trunk_clean.v", "--port", "other")
    assert result.returncode == 1
    assert "FAIL: no trunk from the port to a local root" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    bad = tmp_path / "bad.v"
    bad.write_text("module top (a); input a; odd statement here; endmodule\n")
    result = check(bad)
    assert result.returncode == 1
    assert "unreadable" in result.stdout
