import csv
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "gds_layers.py"

# a block with shapes of its own on 12/0 and two instances of a leaf with shapes on 10/0 and 11/0
WRITER = """
import sys
import klayout.db as db

path, variant = sys.argv[1:3]
layout = db.Layout()
layout.dbu = 0.001
if variant != "empty":
    leaf = layout.create_cell("leaf")
    block = layout.create_cell("block")
    leaf.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 100, 200))
    leaf.shapes(layout.layer(11, 0)).insert(db.Box(20, 20, 80, 60))
    block.shapes(layout.layer(12, 0)).insert(db.Box(0, 0, 2000, 40))
    block.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(300, 100))))
    second = 1200 if variant == "moved" else 1000
    block.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(second, 100))))
    if variant == "shape":
        block.shapes(layout.layer(11, 0)).insert(db.Box(600, 600, 700, 700))
layout.write(path)
"""


def python_exe():
    # the script needs the klayout module; an interpreter without it fails these tests
    return sys.executable


def gds(tmp_path, variant):
    path = tmp_path / f"{variant}.gds"
    result = subprocess.run([python_exe(), "-c", WRITER, str(path), variant], capture_output=True, text=True,
                            timeout=60)
    assert result.returncode == 0, result.stderr
    return path


def compare(tmp_path, before, after):
    out = tmp_path / "masks.txt"
    result = subprocess.run([python_exe(), str(SCRIPT), str(before), str(after), "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    return result, out


def rows(out):
    lines = out.read_text().splitlines()
    assert lines[0].startswith("# layers of ")
    assert lines[1] == "layer,name,differs,cells"
    assert lines[-1].startswith("# placements added or removed, by the cell placed: ")
    return {row["layer"]: (row["differs"], row["cells"]) for row in csv.DictReader(lines[1:-1])}


def test_identical_files_differ_nowhere(tmp_path):
    result, out = compare(tmp_path, gds(tmp_path, "base"), gds(tmp_path, "same"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows(out) == {"10/0": ("no", ""), "11/0": ("no", ""), "12/0": ("no", "")}
    assert "gds_layers: 0 of 3 layers differ" in result.stdout


def test_added_shape_differs_on_its_layer(tmp_path):
    result, out = compare(tmp_path, gds(tmp_path, "base"), gds(tmp_path, "shape"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows(out) == {"10/0": ("no", ""), "11/0": ("yes", "block"), "12/0": ("no", "")}
    assert "gds_layers: 1 of 3 layers differ: 11/0" in result.stdout


def test_moved_instance_differs_on_the_layers_it_draws(tmp_path):
    result, out = compare(tmp_path, gds(tmp_path, "base"), gds(tmp_path, "moved"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows(out) == {"10/0": ("yes", "block:leaf"), "11/0": ("yes", "block:leaf"), "12/0": ("no", "")}
    assert "gds_layers: placements added or removed: leaf 2" in result.stdout


@pytest.mark.parametrize("empty_side", ["before", "after"])
def test_file_without_cells_fails(tmp_path, empty_side):
    files = {"before": gds(tmp_path, "base"), "after": gds(tmp_path, "empty")}
    if empty_side == "before":
        files = {"before": files["after"], "after": files["before"]}
    result, out = compare(tmp_path, files["before"], files["after"])
    assert result.returncode == 1
    assert "holds no cells" in result.stderr
    assert not out.exists()
