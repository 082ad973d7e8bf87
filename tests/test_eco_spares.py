import csv
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_spares.py"
CASES = ROOT / "tests" / "cases" / "eco_spares"
SPARES = CASES / "spares.csv"
LIB_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def kit():
    flow_home = os.environ.get("FLOW_HOME")
    assert flow_home, "FLOW_HOME is not set, so the kit's LEF and Liberty cannot be found"
    platform = Path(flow_home) / "platforms" / "asap7"
    lef = platform / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"
    assert lef.is_file(), lef
    libs = []
    for group in LIB_GROUPS:
        found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))
        assert found, f"no slow RVT Liberty of {group} in the kit"
        libs += found
    return lef, libs


def change(tmp_path, new="new.v", spares=SPARES, expect=()):
    lef, libs = kit()
    out = tmp_path / "change.tsv"
    listing = tmp_path / "change.csv"
    command = [sys.executable, str(SCRIPT), "--new", str(CASES / new), "--routed", str(CASES / "routed.v"),
               "--def", str(CASES / "routed.def"), "--spares", str(spares), "--lef", str(lef),
               "--lib", *map(str, libs), "--out", str(out), "--list", str(listing)]
    if expect:
        command += ["--expect", *expect]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result, out, listing


def fields(out):
    return [line.split("\t") for line in out.read_text().splitlines()]


def without(tmp_path, dropped):
    with open(SPARES, newline="") as handle:
        rows = list(csv.DictReader(handle))
    kept = [row for row in rows if not dropped(row)]
    assert len(kept) < len(rows)
    path = tmp_path / "spares.csv"
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(kept)
    return path


def test_changed_register_takes_nearest_spare_gate(tmp_path):
    result, out, listing = change(tmp_path, expect=["ready_q$_DFF_P_"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "changed sinks 1: ready_q$_DFF_P_/D" in result.stdout
    assert "patched netlist matches the new one at every register input; 1 spares used" in result.stdout

    # ready_q gains the term of limit_q, so one AOI21 of the near group replaces the NAND2 at its input
    lines = fields(out)
    assert [line for line in lines if line[0] == "use"] == [["use", "spare_0_aoi", "AOI21x1_ASAP7_75t_R", "AOI21"]]
    net = lines[0][1]
    assert lines[0] == ["net", net]
    connections = {tuple(line[1:3]): line[3] for line in lines if line[0] == "connect"}
    assert connections == {("spare_0_aoi", "A1"): "q0", ("spare_0_aoi", "A2"): "q1", ("spare_0_aoi", "B"): "q3",
                           ("spare_0_aoi", "Y"): net, ("ready_q$_DFF_P_", "D"): net}
    with open(listing, newline="") as handle:
        rows = list(csv.DictReader(handle))
    assert [(row["spare"], row["group"], row["loads"]) for row in rows] == [("spare_0_aoi", "0", "ready_q$_DFF_P_/D")]


def test_new_register_takes_spare_flop_on_chain(tmp_path):
    result, out, _ = change(tmp_path, "new_register.v", expect=["ready_q$_DFF_P_", "hold_q$_DFF_P_"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "new registers 1: hold_q$_DFF_P_" in result.stdout

    # hold_q takes the flop of the near group, chained between ready_q and limit_q, and a NOR2 for its input
    lines = fields(out)
    assert sorted(line[1] for line in lines if line[0] == "use") == ["spare_0_aoi", "spare_0_flop_0", "spare_0_nor_0"]
    connections = {tuple(line[1:3]): line[3] for line in lines if line[0] == "connect"}
    hold = connections[("spare_0_flop_0", "QN")]
    assert connections[("spare_0_flop_0", "CLK")] == "clk"
    assert connections[("spare_0_flop_0", "SI")] == "q2"
    assert connections[("spare_0_flop_0", "SE")] == "scan_en"
    assert connections[("limit_q$_DFF_P_", "SI")] == hold
    assert {connections[("spare_0_nor_0", "A")], connections[("spare_0_nor_0", "B")]} == {"q1", "q3"}
    assert connections[("spare_0_flop_0", "D")] == connections[("spare_0_nor_0", "Y")]
    assert connections[("spare_0_aoi", "B")] == hold
    assert connections[("ready_q$_DFF_P_", "D")] == connections[("spare_0_aoi", "Y")]


def test_wrong_expected_register_fails(tmp_path):
    result, out, _ = change(tmp_path, expect=["limit_q$_DFF_P_"])
    assert result.returncode == 1
    assert "the changed registers are ready_q$_DFF_P_, not the expected limit_q$_DFF_P_" in result.stderr
    assert not out.exists()


def test_far_group_serves_when_near_spare_is_gone(tmp_path):
    result, out, _ = change(tmp_path, spares=without(tmp_path, lambda row: row["instance"] == "spare_0_aoi"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert [line[1] for line in fields(out) if line[0] == "use"] == ["spare_1_aoi"]


@pytest.mark.parametrize("new,master,kind", [("new.v", "AOI21", "AOI21"), ("new_register.v", "SDFH", "SDFH")])
def test_no_spare_of_kind_left_fails(tmp_path, new, master, kind):
    result, out, _ = change(tmp_path, new, spares=without(tmp_path, lambda row: row["master"].startswith(master)))
    assert result.returncode == 1
    assert f"eco_spares: no unused spare {kind} left" in result.stderr
    assert not out.exists()
