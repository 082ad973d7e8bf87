import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import repair_causes  # noqa: E402

DEF = """VERSION 5.8 ;
COMPONENTS 2 ;
- rebuffer12 BUFx2_ASAP7_75t_R + PLACED ( 100 200 ) N ;
- load_slew3 BUFx4f_ASAP7_75t_R + PLACED ( 300 200 ) N ;
END COMPONENTS
"""


def test_components_and_kinds(tmp_path):
    path = tmp_path / "final.def"
    path.write_text(DEF)
    cells = repair_causes.read_components(str(path))
    assert cells == {"rebuffer12": "BUFx2_ASAP7_75t_R", "load_slew3": "BUFx4f_ASAP7_75t_R"}
    assert [repair_causes.kind_of_name(name) for name in cells] == ["rebuffer", "load_slew"]


def test_unread_component_line_fails(tmp_path):
    path = tmp_path / "final.def"
    path.write_text(DEF.replace("- load_slew3 BUFx4f_ASAP7_75t_R + PLACED ( 300 200 ) N ;", "- load_slew3"))
    with pytest.raises(repair_causes.BadInput):
        repair_causes.read_components(str(path))


def test_missing_build_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "repair_causes.py"), "--build", str(tmp_path),
                             "--power", str(tmp_path / "instances.tsv")], capture_output=True, text=True,
                            env=dict(os.environ))
    assert result.returncode == 1
    assert "unreadable" in result.stderr
