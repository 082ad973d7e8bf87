import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

GOOD = """func  FF  setup   213.0 ps  hold     5.8 ps  setup tns       0.0 ps
func  SS  setup     4.3 ps  hold    21.2 ps  setup tns       0.0 ps
shift FF  setup   563.0 ps  hold     5.8 ps  setup tns       0.0 ps
shift SS  setup   524.1 ps  hold    21.2 ps  setup tns       0.0 ps
"""


def check(tmp_path, text, *options):
    path = tmp_path / "summary.txt"
    path.write_text(text)
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "flat_slack.py"), str(path), *options],
                          capture_output=True, text=True)


def test_positive_slack_passes(tmp_path):
    result = check(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "4 passed, 0 failed"


def test_negative_hold_fails(tmp_path):
    result = check(tmp_path, GOOD.replace("hold     5.8", "hold    -0.4", 1))
    assert result.returncode == 1
    assert "FAIL func FF: setup 213.0 ps, hold -0.4 ps" in result.stdout


def test_negative_setup_fails(tmp_path):
    result = check(tmp_path, GOOD.replace("setup     4.3 ps", "setup    -1.2 ps"))
    assert result.returncode == 1
    assert "FAIL func SS" in result.stdout


def test_missing_run_fails(tmp_path):
    result = check(tmp_path, "".join(GOOD.splitlines(keepends=True)[:3]))
    assert result.returncode == 1
    assert "FAIL shift SS: no run" in result.stdout


def test_unreadable_line_fails(tmp_path):
    result = check(tmp_path, GOOD + "func SS setup n/a\n")
    assert result.returncode == 1
    assert "unreadable line" in result.stdout


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "flat_slack.py"), str(tmp_path / "none.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 1


def test_targets_bind_setup_at_ss_and_hold_at_ff(tmp_path):
    result = check(tmp_path, GOOD, "--setup-min", "10", "--hold-min", "5")
    assert result.returncode == 1
    assert "FAIL func SS: setup 4.3 ps" in result.stdout
    assert "PASS func FF" in result.stdout and "PASS shift SS" in result.stdout
    assert check(tmp_path, GOOD.replace("setup     4.3 ps", "setup    10.0 ps"), "--setup-min", "10",
                 "--hold-min", "5").returncode == 0
    assert check(tmp_path, GOOD.replace("setup     4.3 ps", "setup    10.0 ps"), "--setup-min", "10",
                 "--hold-min", "6").returncode == 1
