import os
import re
import shutil
import subprocess
import sys
import warnings

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift  # noqa: E402

BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"))
TILE_DEF = os.path.join(BUILD, "lane_tile", "final.def")
TILE_NETLIST = os.path.join(BUILD, "lane_tile", "final.v")
WORK = os.path.join(BUILD, "scan_shift_test")

if not (os.path.isfile(TILE_DEF) and os.path.isfile(TILE_NETLIST)):
    reason = f"scan shift test skipped: the routed tile ({TILE_DEF}, {TILE_NETLIST}) is not built"
    print(reason)
    warnings.warn(reason)
    pytest.skip(reason, allow_module_level=True)


@pytest.fixture(scope="module")
def chains():
    return scan_shift.chains_of(scan_shift.read_def(TILE_DEF))


def flop(chains, chain, position):
    return chains[chain].elements[position]["sink"][1]


def instance_span(text, name):
    """Start and end of the connection list of an instance in the netlist."""
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    match = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text)
    assert match, f"{name} not in the netlist"
    return match.end(), text.index(";", match.end())


def si_net(text, name):
    start, end = instance_span(text, name)
    match = re.compile(r"\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)").search(text, start, end)
    assert match, f"{name} has no SI connection"
    return match.start(1), match.end(1)


def rewire(text, changes):
    edits = []
    for name, net in changes.items():
        start, end = si_net(text, name)
        edits.append((start, end, net))
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    return text


def run(case, text=None):
    folder = os.path.join(WORK, case, "lane_tile")
    shutil.rmtree(os.path.join(WORK, case), ignore_errors=True)
    os.makedirs(folder)
    os.symlink(TILE_DEF, os.path.join(folder, "final.def"))
    if text is None:
        os.symlink(TILE_NETLIST, os.path.join(folder, "final.v"))
    else:
        with open(os.path.join(folder, "final.v"), "w") as handle:
            handle.write(text)
    result = subprocess.run([os.path.join(ROOT, "tools", "scan_shift.sh"), "lane_tile", os.path.join(WORK, case)],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout + result.stderr)
    verdicts = {int(chain): verdict for verdict, chain in re.findall(r"^(PASS|FAIL) chain (\d+):", result.stdout, re.M)}
    return result, verdicts


def netlist():
    with open(TILE_NETLIST) as handle:
        return handle.read()


def test_routed_tile_passes():
    result, verdicts = run("clean")
    assert result.returncode == 0
    assert verdicts == {chain: "PASS" for chain in range(4)}
    assert "4 passed, 0 failed" in result.stdout


def test_swapped_flops_in_one_chain_fail(chains):
    text = netlist()
    early, late = flop(chains, 1, 40), flop(chains, 1, 300)
    nets = {name: text[slice(*si_net(text, name))] for name in (early, late)}
    result, verdicts = run("swapped", rewire(text, {early: nets[late], late: nets[early]}))
    assert result.returncode != 0
    assert verdicts == {0: "PASS", 1: "FAIL", 2: "PASS", 3: "PASS"}
    assert "3 passed, 1 failed" in result.stdout


def test_crossed_chains_of_one_length_fail(chains):
    # equal lengths and positions, so only the chains' own sequences tell them apart
    assert chains[0].length == chains[1].length
    text = netlist()
    first, second = flop(chains, 0, 200), flop(chains, 1, 200)
    nets = {name: text[slice(*si_net(text, name))] for name in (first, second)}
    result, verdicts = run("crossed", rewire(text, {first: nets[second], second: nets[first]}))
    assert result.returncode != 0
    assert verdicts == {0: "FAIL", 1: "FAIL", 2: "PASS", 3: "PASS"}


def test_cut_chain_fails(chains):
    result, verdicts = run("cut", rewire(netlist(), {flop(chains, 2, 100): "1'b0"}))
    assert result.returncode != 0
    assert verdicts == {0: "PASS", 1: "PASS", 2: "FAIL", 3: "PASS"}


# flops off the chains: a spare passes, any other flop fails, and so does a spare on a chain
def with_component(text, line):
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count + 1} ;", text, count=1, flags=re.M)
    return text.replace("END COMPONENTS", line + "\nEND COMPONENTS", 1)


def findings_of(tmp_path, text):
    path = tmp_path / "lane_tile.def"
    path.write_text(text)
    layout = scan_shift.read_def(str(path))
    return scan_shift.findings("lane_tile", layout, scan_shift.chains_of(layout))


def test_spare_flop_off_chain_passes(tmp_path):
    text = open(TILE_DEF).read()
    findings_of(tmp_path, with_component(text, "- spare_99_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3000 1890 ) FS ;"))


def test_other_flop_off_chain_fails(tmp_path):
    text = open(TILE_DEF).read()
    with pytest.raises(scan_shift.ReadError, match="on no chain"):
        findings_of(tmp_path, with_component(text, "- loose_flop SDFHx1_ASAP7_75t_R + PLACED ( 3000 1890 ) FS ;"))


def test_spare_flop_on_chain_fails(tmp_path, chains):
    text = open(TILE_DEF).read()
    name = flop(chains, 0, 3)
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    assert escaped in text
    with pytest.raises(scan_shift.ReadError, match="is on a chain"):
        findings_of(tmp_path, text.replace(escaped + " ", "spare_99_flop_0 "))


# a spare flop that a metal-only change took belongs on a chain, and only the change list makes it a register
def renamed_flop(chains, text):
    escaped = flop(chains, 0, 3).replace("[", "\\[").replace("]", "\\]")
    assert escaped in text
    return text.replace(escaped + " ", "spare_99_flop_0 ")


def check_with_list(tmp_path, text, *spares):
    design = tmp_path / "lane_tile.def"
    design.write_text(text)
    changes = tmp_path / "change.tsv"
    changes.write_text("".join(f"use\t{spare}\tSDFHx1_ASAP7_75t_R\tregister\n" for spare in spares))
    command = [sys.executable, os.path.join(ROOT, "scripts", "scan_shift.py"), "--level", "lane_tile", str(design),
               "--testbench", str(tmp_path / "scan_shift_tb.sv"), "--used", str(changes)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_listed_spare_flop_on_chain_passes(tmp_path, chains):
    result = check_with_list(tmp_path, renamed_flop(chains, open(TILE_DEF).read()), "spare_99_flop_0")
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"chain 0: length {chains[0].length}," in result.stdout
    assert (tmp_path / "scan_shift_tb.sv").is_file()


def test_unlisted_spare_flop_on_chain_fails_with_list(tmp_path, chains):
    result = check_with_list(tmp_path, renamed_flop(chains, open(TILE_DEF).read()), "spare_99_flop_1")
    assert result.returncode == 1
    assert "error: spare flop spare_99_flop_0 is on a chain" in result.stdout


def test_listed_spare_flop_off_chain_fails(tmp_path):
    text = with_component(open(TILE_DEF).read(), "- spare_99_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3000 1890 ) FS ;")
    result = check_with_list(tmp_path, text, "spare_99_flop_0")
    assert result.returncode == 1
    assert "error: 1 scan flops on no chain, first spare_99_flop_0" in result.stdout


def test_change_list_without_use_fails(tmp_path):
    result = check_with_list(tmp_path, open(TILE_DEF).read())
    assert result.returncode == 1
    assert "no spare is listed as used" in result.stdout
