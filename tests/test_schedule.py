import io
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import schedule  # noqa: E402


def test_unreadable_line_fails():
    with pytest.raises(schedule.PlanError):
        schedule.read_plan(["build | 8 | - make tile"])


def test_unknown_predecessor_fails():
    with pytest.raises(schedule.PlanError):
        schedule.read_plan(["check | 1 | build | true"])


def test_repeated_step_fails():
    with pytest.raises(schedule.PlanError):
        schedule.read_plan(["a | 1 | - | true", "a | 1 | - | true"])


def test_order_budget_and_failures(tmp_path):
    trace = tmp_path / "trace"
    plan = schedule.read_plan([
        f"build | 4 | - | sleep 0.3; echo build >> {trace}",
        f"other | 4 | - | sleep 0.3; echo other >> {trace}",
        f"check | 1 | build | echo check >> {trace}; exit 3",
        f"last | 2 | check,other | echo last >> {trace}",
    ])
    out = io.StringIO()
    ended, _ = schedule.run(plan, 4, str(tmp_path / "logs"), poll=0.05, out=out)
    lines = trace.read_text().split()
    assert lines.index("build") < lines.index("check") < lines.index("last")
    assert lines.index("other") < lines.index("last")
    assert ended["check"][0] is False and ended["last"][0] is True
    assert "  start other (4 threads, 4 of 4 in use)" in out.getvalue()
    assert "4 of 4" in out.getvalue() and "8 of 4" not in out.getvalue()


def test_ready_step_that_does_not_fit_holds_back_later_steps(tmp_path):
    trace = tmp_path / "trace"
    plan = schedule.read_plan([
        f"first | 2 | - | sleep 0.4; echo first >> {trace}",
        f"big | 3 | - | echo big >> {trace}",
        f"small | 1 | - | echo small >> {trace}",
    ])
    schedule.run(plan, 3, str(tmp_path / "logs"), poll=0.05, out=io.StringIO())
    assert trace.read_text().split() == ["first", "big", "small"]
