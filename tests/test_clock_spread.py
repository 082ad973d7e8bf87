import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def check(*arguments):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "clock_spread.py"), *map(str, arguments)],
        capture_output=True,
        text=True,
    )


def test_spread_under_limit_passes():
    result = check(CASES / "clock_spread_pass.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "func SS clk: spread 39.0 ps over 6 registers, limit 100.0 ps: PASS" in result.stdout
    assert "earliest 616.0 ps u_tile_7/u_filter.sum_q[0]$_DFF_P_/CLK" in result.stdout
    assert "latest 655.0 ps u_gradient_reduce.u_eight.sum_q[0]$_DFF_P_/CLK" in result.stdout
    assert "within the top 13.0 ps (2 registers), within the tiles 28.0 ps (4 registers)" in result.stdout
    assert "within one tile at most 20.0 ps (u_tile_7)" in result.stdout
    assert "func SS axi_clk: spread 7.0 ps over 2 registers" in result.stdout
    assert result.stdout.splitlines()[-1] == "2 passed, 0 failed"


def test_late_tile_register_fails():
    result = check(CASES / "clock_spread_fail.tsv")
    assert result.returncode == 1
    assert "func FF clk: spread 113.0 ps over 5 registers, limit 100.0 ps: FAIL" in result.stdout
    assert "earliest 285.0 ps u_tile_3/u_filter.sum_q[0]$_DFF_P_/CLK" in result.stdout
    assert "within one tile at most 107.0 ps (u_tile_3)" in result.stdout
    assert result.stdout.splitlines()[-1] == "1 passed, 1 failed"


def test_both_corners_together():
    result = check(CASES / "clock_spread_pass.tsv", CASES / "clock_spread_fail.tsv")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "3 passed, 1 failed"


def test_tighter_limit_fails():
    result = check("--limit", "30", CASES / "clock_spread_pass.tsv")
    assert result.returncode == 1
    assert "func SS clk: spread 39.0 ps over 6 registers, limit 30.0 ps: FAIL" in result.stdout


def test_unreadable_input_fails(tmp_path):
    result = check(tmp_path / "absent.tsv")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "0 passed, 1 failed"

    header_only = tmp_path / "header_only.tsv"
    header_only.write_text((CASES / "clock_spread_pass.tsv").read_text().splitlines()[0] + "\n")
    assert check(header_only).returncode == 1

    no_arrival = tmp_path / "no_arrival.tsv"
    no_arrival.write_text((CASES / "clock_spread_pass.tsv").read_text().replace("arrival_ps", "mean_ps"))
    assert check(no_arrival).returncode == 1

    garbled = tmp_path / "garbled.tsv"
    garbled.write_text((CASES / "clock_spread_pass.tsv").read_text().replace("\t642.0", "\tsoon"))
    result = check(garbled)
    assert result.returncode == 1
    assert "is no number" in result.stdout


def test_unreadable_file_beside_a_good_one_fails(tmp_path):
    result = check(CASES / "clock_spread_pass.tsv", tmp_path / "absent.tsv")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "2 passed, 1 failed"


def test_same_corner_given_twice_fails():
    result = check(CASES / "clock_spread_pass.tsv", CASES / "clock_spread_pass.tsv")
    assert result.returncode == 1
    assert "a second time" in result.stdout


def test_insertion_within_limit_passes():
    result = check("--max-insertion", "700", CASES / "clock_spread_pass.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "func SS clk: insertion 655.0 ps at u_gradient_reduce.u_eight.sum_q[0]$_DFF_P_/CLK, limit 700.0 ps: PASS" in result.stdout
    assert result.stdout.splitlines()[-1] == "4 passed, 0 failed"


def test_late_insertion_fails():
    result = check("--max-insertion", "500", CASES / "clock_spread_pass.tsv")
    assert result.returncode == 1
    assert "func SS clk: insertion 655.0 ps at u_gradient_reduce.u_eight.sum_q[0]$_DFF_P_/CLK, limit 500.0 ps: FAIL" in result.stdout


def test_insertion_without_its_corner_fails():
    result = check("--max-insertion", "700", "--insertion-corner", "TT", CASES / "clock_spread_pass.tsv")
    assert result.returncode == 1
    assert "unreadable: no register timed at TT for the insertion limit" in result.stdout
