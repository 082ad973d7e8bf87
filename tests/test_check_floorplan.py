import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"
KIT = CASES / "floorplan_kit"
TILE_DEF = CASES / "floorplan_tile" / "lane_tile.def"
TOP_DEF = CASES / "floorplan_top" / "pol_tracker.def"
TOP_LEFS = [CASES / "floorplan_top" / "lane_tile.lef", CASES / "floorplan_top" / "fakeregfile_64x64.lef"]

TILE_CHECKS = ["utilization", "east_pins", "north_pins", "other_sides", "clk_position", "power_layers",
               "scan_chains", "scan_coverage", "scan_balance", "placed", "inside_core"]
TOP_CHECKS = ["aspect", "placed", "tile_row", "tile_orientation", "channels", "macro_centre", "macro_stacks",
              "keepout", "reduction_cells", "west_pins", "south_pins", "north_pins", "out_lanes", "pins_known",
              "power_layers", "scan_chains", "scan_coverage"]


def run(level, design, lefs=(), flow_home=KIT, options=()):
    env = dict(os.environ)
    env.pop("FLOW_HOME", None)
    if flow_home is not None:
        env["FLOW_HOME"] = str(flow_home)
    command = [sys.executable, str(SCRIPT), "--level", level, str(design), *options]
    if lefs:
        command += ["--lef"] + [str(path) for path in lefs]
    result = subprocess.run(command, capture_output=True, text=True, env=env, timeout=60)
    return result.returncode, result.stdout.splitlines()


def verdicts(lines):
    found = {}
    for line in lines[:-1]:
        verdict, rest = line.split(" ", 1)
        found[rest.split(":", 1)[0]] = verdict
    return found


def variant(tmp_path, source, edits, name):
    text = source.read_text()
    for old, new, *count in edits:
        assert text.count(old) == (count[0] if count else 1), old
        text = text.replace(old, new)
    path = tmp_path / name
    path.write_text(text)
    return path


def flop(index):
    return f"u_filter.sum_q\\[{index}\\]$_DFF_P_"


# good cases

def test_good_tile():
    code, lines = run("lane_tile", TILE_DEF)
    assert code == 0, lines
    assert verdicts(lines) == {name: "PASS" for name in TILE_CHECKS}
    assert lines[-1] == f"{len(TILE_CHECKS)} passed, 0 failed"


def test_good_top():
    code, lines = run("pol_tracker", TOP_DEF, TOP_LEFS)
    assert code == 0, lines
    assert verdicts(lines) == {name: "PASS" for name in TOP_CHECKS}
    assert lines[-1] == f"{len(TOP_CHECKS)} passed, 0 failed"


# tile variants

TILE_VARIANTS = {
    "core_too_large": ([("DO 80 BY 1", "DO 120 BY 1", 6)], {"utilization"}),
    "pin_on_west_edge": ([("+ FIXED ( 5280 1550 ) N", "+ FIXED ( 120 1550 ) N")], {"east_pins", "other_sides"}),
    "pin_on_m3": ([("- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER M4",
                    "- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER M3")],
                  {"east_pins"}),
    "out_data_on_m4": ([("+ LAYER M5 ( -12 -120 ) ( 12 120 )\n        + FIXED ( 3012 2580 )",
                         "+ LAYER M4 ( -12 -120 ) ( 12 120 )\n        + FIXED ( 3012 2580 )")], {"north_pins"}),
    "clk_near_corner": ([("+ FIXED ( 5280 1350 ) N", "+ FIXED ( 5280 2650 ) N")], {"clk_position"}),
    "strap_on_m6": ([("NEW M5 120 + SHAPE STRIPE ( 3432 540 )", "NEW M6 120 + SHAPE STRIPE ( 3432 540 )")],
                    {"power_layers"}),
    "via_to_m6": ([("NEW M4 0 + SHAPE STRIPE ( 1032 1350 ) VIA45_1_2_58_58 ;",
                    "NEW M4 0 + SHAPE STRIPE ( 1032 1350 ) VIA45_1_2_58_58\n"
                    "      NEW M5 0 + SHAPE STRIPE ( 1032 1350 ) VIA56 ;")],
                  {"power_layers"}),
    "broken_chain": ([(f"( _101_ A ) ( {flop(1)} SI )", "( _101_ A )")], {"scan_chains", "scan_coverage"}),
    "crossed_outputs": ([("- scan_out[0] ( PIN scan_out[0] )", "- scan_out[0] ( PIN scan_out[1] )"),
                         ("- scan_out[1] ( PIN scan_out[1] )", "- scan_out[1] ( PIN scan_out[0] )")],
                        {"scan_chains"}),
    "chain_numbered_4": ([("scan_in[3]", "scan_in[4]", 4), ("scan_out[3]", "scan_out[4]", 4)], {"scan_chains"}),
    "flop_off_chain": ([("COMPONENTS 26 ;", "COMPONENTS 27 ;"),
                        ("END COMPONENTS", f"    - {flop(8)} SDFHx1_ASAP7_75t_R + PLACED ( 3000 1890 ) FS ;\n"
                                           "END COMPONENTS")],
                       {"scan_coverage"}),
    "unbalanced_chains": ([(f"( _101_ A ) ( {flop(1)} SI )", "( _101_ A ) ( PIN scan_out[0] )"),
                           (f"- scan_out[0] ( PIN scan_out[0] ) ( {flop(1)} QN )",
                            f"- scan_out[0] ( PIN scan_out[1] ) ( {flop(1)} QN )"),
                           (f"- scan_out[1] ( PIN scan_out[1] ) ( {flop(3)} QN )",
                            f"- scan_out[1] ( {flop(1)} SI ) ( {flop(3)} QN )")],
                          {"scan_balance"}),
    "unplaced_cell": ([("_113_ NAND2x1_ASAP7_75t_R + PLACED ( 2800 1620 ) N", "_113_ NAND2x1_ASAP7_75t_R + UNPLACED")],
                      {"placed", "inside_core"}),
    "cell_outside_core": ([("+ PLACED ( 2200 1620 ) N", "+ PLACED ( 4900 1620 ) N")], {"inside_core"}),
}


# spare flops stand off the chains: one off a chain passes, one on a chain fails
SPARE_OFF_CHAIN = [("COMPONENTS 26 ;", "COMPONENTS 27 ;"),
                   ("END COMPONENTS", "    - spare_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3000 1890 ) FS ;\n"
                                      "END COMPONENTS")]


def test_spare_flop_off_chain_passes(tmp_path):
    code, lines = run("lane_tile", variant(tmp_path, TILE_DEF, SPARE_OFF_CHAIN, "lane_tile.def"))
    assert code == 0, lines
    assert any(line.startswith("PASS scan_coverage") and "1 spare flops off the chains" in line for line in lines)


def test_spare_flop_on_chain_fails(tmp_path):
    text = TILE_DEF.read_text()
    count = text.count(flop(1))
    code, lines = run("lane_tile", variant(tmp_path, TILE_DEF, [(flop(1), "spare_0_flop_0", count)], "lane_tile.def"))
    assert code == 1, lines
    assert {check for check, verdict in verdicts(lines).items() if verdict == "FAIL"} == {"scan_coverage"}, lines


# a spare flop that a metal-only change took joins a chain, and only the change list makes it a register

def change_list(tmp_path, *spares):
    path = tmp_path / "change.tsv"
    path.write_text("".join(f"use\t{spare}\tSDFHx1_ASAP7_75t_R\tregister\n" for spare in spares))
    return path


def test_listed_spare_flop_on_chain_passes(tmp_path):
    text = TILE_DEF.read_text()
    design = variant(tmp_path, TILE_DEF, [(flop(1), "spare_0_flop_0", text.count(flop(1)))], "lane_tile.def")
    code, lines = run("lane_tile", design, options=["--used", str(change_list(tmp_path, "spare_0_flop_0"))])
    assert code == 0, lines
    assert verdicts(lines) == {name: "PASS" for name in TILE_CHECKS}
    assert "PASS scan_coverage: 8 of 8 scan flops on exactly one chain" in lines


def test_listed_spare_flop_off_chain_fails(tmp_path):
    design = variant(tmp_path, TILE_DEF, SPARE_OFF_CHAIN, "lane_tile.def")
    code, lines = run("lane_tile", design, options=["--used", str(change_list(tmp_path, "spare_0_flop_0"))])
    assert code == 1, lines
    assert {check for check, verdict in verdicts(lines).items() if verdict == "FAIL"} == {"scan_coverage"}, lines
    assert any(line.startswith("FAIL scan_coverage: 8 of 9") and "spare_0_flop_0" in line for line in lines), lines


def test_unlisted_spare_flop_on_chain_fails_with_change_list(tmp_path):
    text = TILE_DEF.read_text()
    design = variant(tmp_path, TILE_DEF, [(flop(1), "spare_0_flop_0", text.count(flop(1)))], "lane_tile.def")
    code, lines = run("lane_tile", design, options=["--used", str(change_list(tmp_path, "spare_0_flop_1"))])
    assert code == 1, lines
    assert {check for check, verdict in verdicts(lines).items() if verdict == "FAIL"} == {"scan_coverage"}, lines
    assert any("but spare spare_0_flop_0 is on a chain" in line for line in lines), lines


@pytest.mark.parametrize("name", sorted(TILE_VARIANTS))
def test_tile_variant(tmp_path, name):
    edits, failing = TILE_VARIANTS[name]
    code, lines = run("lane_tile", variant(tmp_path, TILE_DEF, edits, "lane_tile.def"))
    assert code == 1, lines
    found = verdicts(lines)
    assert set(found) == set(TILE_CHECKS)
    assert {check for check, verdict in found.items() if verdict == "FAIL"} == failing, lines
    assert lines[-1] == f"{len(TILE_CHECKS) - len(failing)} passed, {len(failing)} failed"


# top variants

def top_flop(kind, index):
    return f"u_gradient_reduce.u_{kind}_{index}.sum_q\\[0\\]$_DFF_P_"


TOP_VARIANTS = {
    "outline_too_wide": ([("DIEAREA ( 0 0 ) ( 124000 17000 )", "DIEAREA ( 0 0 ) ( 140000 17000 )")], {"aspect"}),
    "tile_off_row": ([("u_tile_5 lane_tile + FIXED ( 86000 3000 ) FN", "u_tile_5 lane_tile + FIXED ( 86000 3270 ) FN")],
                     {"tile_row"}),
    "tile_mirrored": ([("u_tile_1 lane_tile + FIXED ( 26000 3000 ) FN", "u_tile_1 lane_tile + FIXED ( 26000 3000 ) N")],
                      {"tile_orientation"}),
    "channel_of_13um": ([("u_tile_0 lane_tile + FIXED ( 13000 3000 ) N", "u_tile_0 lane_tile + FIXED ( 3000 3000 ) N"),
                         ("FIXED ( 18016 16880 )", "FIXED ( 8016 16880 )")],
                        {"channels"}),
    "macro_east_of_tiles": ([("u_bank_2 fakeregfile_64x64 + FIXED ( 68000 10500 ) N",
                              "u_bank_2 fakeregfile_64x64 + FIXED ( 121500 10500 ) N")],
                            {"macro_centre"}),
    "buffer_bank_unmirrored": ([("u_bank_1 fakeregfile_64x64 + FIXED ( 63000 6500 ) FN",
                                 "u_bank_1 fakeregfile_64x64 + FIXED ( 63000 6500 ) N")],
                               {"macro_stacks"}),
    "buffer_bank_east_of_delay": ([("u_bank_0 fakeregfile_64x64 + FIXED ( 63000 2500 ) FN",
                                    "u_bank_0 fakeregfile_64x64 + FIXED ( 70500 2500 ) FN")],
                                  {"macro_stacks"}),
    "cell_over_macro": ([("- _202_ NAND2x1_ASAP7_75t_R + PLACED ( 66000 1080 ) N",
                          "- _202_ NAND2x1_ASAP7_75t_R + PLACED ( 63500 3000 ) N")],
                        {"keepout"}),
    "cell_over_tile": ([("+ PLACED ( 24200 8100 ) N", "+ PLACED ( 22000 8100 ) N")], {"keepout"}),
    "quad_in_wrong_channel": ([(f"{top_flop('quad', 1)} SDFHx1_ASAP7_75t_R + PLACED ( 83800 9180 )",
                                f"{top_flop('quad', 1)} SDFHx1_ASAP7_75t_R + PLACED ( 108800 9180 )")],
                              {"reduction_cells"}),
    "pair_above_tile": ([(f"{top_flop('pair', 1)} SDFHx1_ASAP7_75t_R + PLACED ( 48800 6480 )",
                          f"{top_flop('pair', 1)} SDFHx1_ASAP7_75t_R + PLACED ( 45000 14040 )")],
                        {"reduction_cells"}),
    "scan_en_on_north_edge": ([("+ FIXED ( 120 2640 ) N", "+ FIXED ( 40000 16988 ) N")], {"west_pins"}),
    "input_outside_centre": ([("+ FIXED ( 66960 120 ) N", "+ FIXED ( 30000 120 ) N")], {"south_pins"}),
    "out_valid_on_m4": ([("- out_valid + NET out_valid + DIRECTION OUTPUT + LAYER M5",
                          "- out_valid + NET out_valid + DIRECTION OUTPUT + LAYER M4")],
                        {"north_pins", "out_lanes"}),
    "lane_1_over_tile_2": ([("+ FIXED ( 31016 16880 )", "+ FIXED ( 43016 16880 )")], {"out_lanes"}),
    "unknown_pin": ([("PINS 59 ;", "PINS 60 ;"),
                     ("END PINS", "    - test_mode + NET test_mode + DIRECTION INPUT "
                                  "+ LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 16600 ) N ;\nEND PINS")],
                    {"pins_known"}),
    "grid_on_pad": ([("NEW M9 1600 + SHAPE STRIPE ( 30000 540 )", "NEW Pad 1600 + SHAPE STRIPE ( 30000 540 )")],
                    {"power_layers"}),
    "grid_below_m9": ([("NEW M9 1600", "NEW M8 1600", 2), ("VIA89 ;", "VIA78 ;", 2)], {"power_layers"}),
    "tile_bits_crossed": ([("( u_tile_2 scan_out[1] ) ( u_tile_3 scan_in[1] )",
                            "( u_tile_2 scan_out[1] ) ( u_tile_3 scan_in[2] )"),
                           ("( u_tile_2 scan_out[2] ) ( u_tile_3 scan_in[2] )",
                            "( u_tile_2 scan_out[2] ) ( u_tile_3 scan_in[1] )")],
                          {"scan_chains"}),
    "broken_chain": ([("( PIN scan_in[1] ) ( u_tile_0 scan_in[1] ) ;", "( PIN scan_in[1] ) ;")],
                     {"scan_chains"}),
    "flop_off_chain": ([("COMPONENTS 28 ;", "COMPONENTS 29 ;"),
                        ("END COMPONENTS", "    - u_axi_regfile.mode$_DFF_P_ SDFHx1_ASAP7_75t_R "
                                           "+ PLACED ( 66500 12150 ) N ;\nEND COMPONENTS")],
                       {"scan_coverage"}),
    "unplaced_cell": ([("_202_ NAND2x1_ASAP7_75t_R + PLACED ( 66000 1080 ) N", "_202_ NAND2x1_ASAP7_75t_R + UNPLACED")],
                      {"placed"}),
}


@pytest.mark.parametrize("name", sorted(TOP_VARIANTS))
def test_top_variant(tmp_path, name):
    edits, failing = TOP_VARIANTS[name]
    code, lines = run("pol_tracker", variant(tmp_path, TOP_DEF, edits, "pol_tracker.def"), TOP_LEFS)
    assert code == 1, lines
    found = verdicts(lines)
    assert set(found) == set(TOP_CHECKS)
    assert {check for check, verdict in found.items() if verdict == "FAIL"} == failing, lines
    assert lines[-1] == f"{len(TOP_CHECKS) - len(failing)} passed, {len(failing)} failed"


# unreadable input fails

def expect_read_failure(result, message):
    code, lines = result
    assert code == 1, lines
    assert lines[-2].startswith("FAIL read: ") and message in lines[-2], lines
    assert lines[-1] == "0 passed, 1 failed"


TILE_DAMAGE = {
    "garbled_point": ([(f"{flop(0)} SDFHx1_ASAP7_75t_R + PLACED ( 1000 540 ) N ;",
                        f"{flop(0)} SDFHx1_ASAP7_75t_R + PLACED ( 1000 540 N ;")], "cannot parse"),
    "unknown_option": ([("+ SOURCE DIST + FIXED ( 540 540 ) N", "+ SORCE DIST + FIXED ( 540 540 ) N")],
                       "unknown component option"),
    "count_mismatch": ([("COMPONENTS 26 ;", "COMPONENTS 27 ;")], "declares 27 items, 26 found"),
    "unknown_master": ([("NAND2x1_ASAP7_75t_R + PLACED ( 1000 1620 )", "NAND2x9_ASAP7_75t_R + PLACED ( 1000 1620 )")],
                       "which no LEF defines"),
    "unknown_via": ([("VIA12\n", "VIA1x\n", 2)], "via VIA1x is defined neither"),
    "unknown_layer": ([("NEW M5 120 + SHAPE STRIPE ( 3432 540 )", "NEW M55 120 + SHAPE STRIPE ( 3432 540 )")],
                      "unknown layer M55"),
    "pin_on_two_nets": ([("- rst_n ( PIN rst_n ) ( _110_ B )", "- rst_n ( PIN rst_n ) ( _101_ A )")], "on two nets"),
    "no_end": ([("END DESIGN\n", "")], "no END DESIGN"),
    "unclosed_section": ([("END NETS\n", "")], "END DESIGN inside NETS"),
}


@pytest.mark.parametrize("name", sorted(TILE_DAMAGE))
def test_damaged_tile(tmp_path, name):
    edits, message = TILE_DAMAGE[name]
    expect_read_failure(run("lane_tile", variant(tmp_path, TILE_DEF, edits, "lane_tile.def")), message)


def test_missing_nets_section(tmp_path):
    text = TILE_DEF.read_text()
    start, end = text.index("NETS 20 ;"), text.index("END NETS\n") + len("END NETS\n")
    path = tmp_path / "lane_tile.def"
    path.write_text(text[:start] + text[end:])
    expect_read_failure(run("lane_tile", path), "no NETS section")


def test_missing_def(tmp_path):
    expect_read_failure(run("lane_tile", tmp_path / "absent.def"), "cannot open")


def test_missing_lef(tmp_path):
    expect_read_failure(run("pol_tracker", TOP_DEF, [TOP_LEFS[0], tmp_path / "absent.lef"]), "cannot open")


def test_missing_tile_abstract():
    expect_read_failure(run("pol_tracker", TOP_DEF, TOP_LEFS[1:]), "master lane_tile, which no LEF defines")


def test_flow_home_unset():
    expect_read_failure(run("lane_tile", TILE_DEF, flow_home=None), "FLOW_HOME is not set")


def test_kit_lef_missing(tmp_path):
    expect_read_failure(run("lane_tile", TILE_DEF, flow_home=tmp_path), "cannot open")


def test_wrong_level():
    expect_read_failure(run("pol_tracker", TILE_DEF, TOP_LEFS), "holds design lane_tile, not pol_tracker")


def test_change_list_without_use_fails(tmp_path):
    empty = tmp_path / "change.tsv"
    empty.write_text("net\teco2_net_1\n")
    expect_read_failure(run("lane_tile", TILE_DEF, options=["--used", str(empty)]), "no spare is listed as used")


# routing layers of the flow against the limits

def run_layers(layers, limits):
    env = dict(os.environ, FLOW_HOME=str(KIT))
    command = [sys.executable, str(SCRIPT), "--level", "lane_tile", str(TILE_DEF),
               "--signal-layers", layers, "--limits", str(limits)]
    result = subprocess.run(command, capture_output=True, text=True, env=env, timeout=60)
    return result.returncode, result.stdout.splitlines()


@pytest.mark.parametrize("layers,verdict", [("M2-M5", "PASS"), ("M2-M6", "FAIL"), ("M2-M4", "FAIL")])
def test_signal_layers(layers, verdict):
    code, lines = run_layers(layers, ROOT / "signoff" / "lane_tile.limits.toml")
    assert verdicts(lines)["signal_layers"] == verdict
    assert code == (0 if verdict == "PASS" else 1)


def test_signal_layers_without_limits(tmp_path):
    limits = tmp_path / "empty.toml"
    limits.write_text("kind = \"block\"\n")
    code, lines = run_layers("M2-M5", limits)
    assert code == 1
    assert verdicts(lines)["read"] == "FAIL"
