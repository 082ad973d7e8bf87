import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_total.py"
CASES = ROOT / "tests" / "cases"


def run(*reports):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, reports)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_within_three_percent():
    code, text = run(CASES / "ir_total_tile.json", CASES / "ir_total_top_good.json")
    assert code == 0, text
    assert "2 passed, 0 failed" in text


def test_over_three_percent():
    code, text = run(CASES / "ir_total_tile.json", CASES / "ir_total_top_bad.json")
    assert code == 1
    assert "FAIL VDD" in text and "PASS VSS" in text


def test_missing_ir_check(tmp_path):
    empty = tmp_path / "report.json"
    empty.write_text('{"checks": {}}')
    code, text = run(CASES / "ir_total_tile.json", empty)
    assert code != 0
    assert "no ir check" in text
