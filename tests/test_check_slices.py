import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SITES = CASES / "slices_sites.csv"


def check(def_file, sites=SITES):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_slices.py"), str(def_file), str(sites)],
        capture_output=True,
        text=True,
    )


def test_registers_at_their_sites_pass():
    result = check(CASES / "slices_placed.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS 7 registers" in result.stdout
    assert "worst move 0.270 um" in result.stdout


def test_register_moved_two_microns_fails():
    result = check(CASES / "slices_moved.def")
    assert result.returncode == 1
    assert "FAIL 7 registers, 1 beyond" in result.stdout
    assert "u_filter.product_q[0]$_DFF_P_: 2.000 um" in result.stdout


def test_missing_register_fails(tmp_path):
    text = (CASES / "slices_placed.def").read_text()
    lines = [line for line in text.splitlines() if "sum_q" not in line and "46008 15390" not in line]
    trimmed = tmp_path / "trimmed.def"
    trimmed.write_text("\n".join(lines).replace("COMPONENTS 9 ;", "COMPONENTS 8 ;") + "\n")
    result = check(trimmed)
    assert result.returncode == 1
    assert "u_filter.sum_q[0]$_DFF_P_: - missing" in result.stdout


def test_unplaced_register_fails(tmp_path):
    text = (CASES / "slices_placed.def").read_text()
    unplaced = tmp_path / "unplaced.def"
    unplaced.write_text(text.replace("+ FIXED ( 70956 2430 ) FS", "+ UNPLACED"))
    result = check(unplaced)
    assert result.returncode == 1
    assert "u_gradient.grad_q[0]$_SDFF_PP0_: - unplaced" in result.stdout


def test_missing_files_fail(tmp_path):
    assert check(tmp_path / "absent.def").returncode == 1
    assert check(CASES / "slices_placed.def", tmp_path / "absent.csv").returncode == 1
    empty = tmp_path / "empty.csv"
    empty.write_text("instance,x,y,orientation\n")
    assert check(CASES / "slices_placed.def", empty).returncode == 1
