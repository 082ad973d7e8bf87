import csv
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_spares.py"
CASES = ROOT / "tests" / "cases" / "spares"
DESIGN = CASES / "spare_block.def"
REGFILE = CASES / "regfile.lef"
GROUP = ROOT / "flow" / "spare_group.csv"


def check(design=DESIGN, *options, flow_home=CASES / "kit"):
    env = dict(os.environ)
    env.pop("FLOW_HOME", None)
    if flow_home is not None:
        env["FLOW_HOME"] = str(flow_home)
    command = [sys.executable, str(SCRIPT), str(design), "--lef", str(REGFILE), "--group", str(GROUP), *options]
    return subprocess.run(command, capture_output=True, text=True, env=env)


def edited(tmp_path, *changes, name="edited.def"):
    text = DESIGN.read_text()
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new)
    path = tmp_path / name
    path.write_text(text)
    return path


def status(result, check_name):
    for line in result.stdout.splitlines():
        if line.startswith(check_name + " "):
            return line.split()[1]
    raise AssertionError(f"no {check_name} line in\n{result.stdout}{result.stderr}")


def test_good_block_passes_with_map(tmp_path):
    spare_map = tmp_path / "spares.csv"
    result = check(DESIGN, "--map", str(spare_map))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 groups of 15 spares and a tie" in result.stdout
    assert "30 spares, 9 logic cells, share 333.33 %" in result.stdout
    assert "4 registers, worst 10.14 um, at u_core.flag_q$_DFF_P_ from group 1" in result.stdout
    assert result.stdout.splitlines()[-1] == "check_spares: PASS"

    with open(spare_map, newline="") as handle:
        rows = list(csv.DictReader(handle))
    assert len(rows) == 32
    assert list(rows[0]) == ["instance", "master", "kind", "group", "x_um", "y_um", "orientation",
                             "group_centre_x_um", "group_centre_y_um"]
    first = rows[0]
    assert (first["instance"], first["kind"], first["group"]) == ("spare_0_flop_0", "flop_0", "0")
    assert (first["x_um"], first["y_um"], first["orientation"]) == ("12.675", "13.635", "N")
    assert (first["group_centre_x_um"], first["group_centre_y_um"]) == ("14.365", "14.013")
    assert rows[15]["instance"] == "spare_0_tie"
    assert {row["group"] for row in rows} == {"0", "1"}


def test_good_block_passes_routed():
    result = check(DESIGN, "--routed")
    assert result.returncode == 0, result.stdout + result.stderr
    assert status(result, "drivers") == "PASS"


def test_missing_kind_fails(tmp_path):
    design = edited(
        tmp_path,
        ("    - spare_1_xor XOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 45036 44280 ) N ;\n", ""),
        ("COMPONENTS 46 ;", "COMPONENTS 45 ;"),
        (" ( spare_1_xor A )\n      ( spare_1_xor B )", "\n     "),
    )
    result = check(design)
    assert result.returncode == 1
    assert "group 1: missing xor" in result.stdout
    assert status(result, "composition") == "FAIL"
    assert status(result, "ties") == "PASS"


def test_wrong_master_fails(tmp_path):
    design = edited(tmp_path, ("spare_0_inv_1 INVx2_ASAP7_75t_R", "spare_0_inv_1 INVx1_ASAP7_75t_R"))
    result = check(design)
    assert result.returncode == 1
    assert "spare_0_inv_1: master INVx1_ASAP7_75t_R, expected INVx2_ASAP7_75t_R" in result.stdout


def test_untied_input_driven_by_logic_fails(tmp_path):
    design = edited(
        tmp_path,
        (" ( spare_0_nand_0 B )", ""),
        ("( _103_ A ) + USE SIGNAL", "( _103_ A ) ( spare_0_nand_0 B ) + USE SIGNAL"),
    )
    result = check(design)
    assert result.returncode == 1
    assert "spare_0_nand_0/B: on n2, not on the tie net of group 0" in result.stdout
    assert status(result, "ties") == "FAIL"

    routed = check(design, "--routed")
    assert routed.returncode == 1
    assert "spare_0_nand_0/B: on n2, neither its tie net nor a clock net" in routed.stdout
    assert status(routed, "drivers") == "FAIL"


def test_floating_input_fails(tmp_path):
    design = edited(tmp_path, (" ( spare_1_hold A )", ""))
    result = check(design)
    assert result.returncode == 1
    assert "spare_1_hold/A: not connected" in result.stdout


def test_tie_net_with_other_pin_fails(tmp_path):
    design = edited(
        tmp_path,
        ("( _102_ B ) + USE SIGNAL", "+ USE SIGNAL"),
        ("( spare_1_hold A ) + USE SIGNAL", "( spare_1_hold A ) ( _102_ B ) + USE SIGNAL"),
    )
    result = check(design)
    assert result.returncode == 1
    assert "tie net spare_1_tie_net of group 1 also carries _102_/B" in result.stdout


def test_tie_net_shared_between_groups_fails(tmp_path):
    design = edited(tmp_path, (" ( spare_1_hold A )", ""),
                    (" ( spare_0_hold A )", " ( spare_0_hold A ) ( spare_1_hold A )"))
    result = check(design)
    assert result.returncode == 1
    assert "spare_1_hold/A: on spare_0_tie_net, not on the tie net of group 1" in result.stdout
    assert "tie net spare_0_tie_net of group 0 also carries spare_1_hold/A" in result.stdout


def test_flop_clock_on_logic_net_fails(tmp_path):
    design = edited(
        tmp_path,
        (" ( spare_1_flop_1 CLK )", ""),
        ("( u_core.flag_q$_DFF_P_ D ) + USE SIGNAL", "( u_core.flag_q$_DFF_P_ D ) ( spare_1_flop_1 CLK ) + USE SIGNAL"),
    )
    result = check(design)
    assert result.returncode == 1
    assert "spare_1_flop_1/CLK: on n3, not a clock net" in result.stdout


def test_clock_net_with_logic_driver_fails_routed(tmp_path):
    design = edited(tmp_path, ("( _102_ Y ) ( u_core.state_q\\[4\\]$_DFF_P_ D ) ( _103_ A ) + USE SIGNAL",
                               "( _102_ Y ) ( u_core.state_q\\[4\\]$_DFF_P_ D ) ( _103_ A ) + USE CLOCK"),
                    (" ( spare_1_flop_1 CLK )", ""),
                    ("( _103_ A ) + USE CLOCK", "( _103_ A ) ( spare_1_flop_1 CLK ) + USE CLOCK"))
    assert status(check(design), "ties") == "PASS"
    result = check(design, "--routed")
    assert result.returncode == 1
    assert "spare_1_flop_1/CLK: n2 driven by _102_/Y" in result.stdout


def test_loaded_output_fails(tmp_path):
    design = edited(
        tmp_path,
        ("( _102_ B ) + USE SIGNAL", "+ USE SIGNAL"),
        ("( spare_0_inv_0 Y ) + USE SIGNAL", "( spare_0_inv_0 Y ) ( _102_ B ) + USE SIGNAL"),
    )
    result = check(design)
    assert result.returncode == 1
    assert "spare_0_inv_0/Y: spare_0_inv_0_y loads _102_/B" in result.stdout
    assert status(result, "outputs") == "FAIL"


def test_far_register_fails(tmp_path):
    design = edited(tmp_path, ("SDFHx1_ASAP7_75t_R + PLACED ( 48006 49950 ) FS",
                               "SDFHx1_ASAP7_75t_R + PLACED ( 58000 2000 ) FS"))
    result = check(design)
    assert result.returncode == 1
    assert "u_core.flag_q$_DFF_P_: 56.19 um from group 0" in result.stdout
    assert status(result, "distance") == "FAIL"
    assert status(check(design, "--distance", "60"), "distance") == "PASS"


def test_clock_gate_is_not_a_register(tmp_path):
    design = edited(tmp_path, ("u_core.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 56700 2700 ) N",
                               "u_core.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2000 58000 ) N"))
    result = check(design)
    assert result.returncode == 0, result.stdout
    assert "4 registers" in result.stdout


def test_share_below_limit_fails():
    result = check(DESIGN, "--share", "400")
    assert result.returncode == 1
    assert "30 spares is below 400.00 % of 9" in result.stdout
    assert status(result, "count") == "FAIL"


def test_no_spares_fails(tmp_path):
    design = edited(tmp_path, ("spare_", "extra_"))
    result = check(design)
    assert result.returncode == 1
    assert "no spare groups" in result.stdout
    for name in ("composition", "count", "ties", "outputs", "distance"):
        assert status(result, name) == "FAIL", name


def test_unreadable_inputs_fail(tmp_path):
    cases = {
        "location": edited(tmp_path, ("+ PLACED ( 10800 10260 ) N", "+ PLACED ( 10800 ) N"), name="location.def"),
        "count": edited(tmp_path, ("COMPONENTS 46 ;", "COMPONENTS 47 ;"), name="count.def"),
        "name": edited(tmp_path, ("spare_1_hold HB2xp67", "spare_x_hold HB2xp67"), (" ( spare_1_hold A )", ""),
                       name="name.def"),
        "master": edited(tmp_path, ("_101_ INVx1_ASAP7_75t_R", "_101_ INVx3_ASAP7_75t_R"), name="master.def"),
        "instance": edited(tmp_path, ("( _101_ A )", "( _105_ A )"), name="instance.def"),
        "net": edited(tmp_path, ("- din ( PIN din )", "- din PIN din )"), name="net.def"),
        "open": edited(tmp_path, ("END NETS\n", ""), name="open.def"),
    }
    messages = {
        "location": "cannot read the location of _101_",
        "count": "COMPONENTS declares 47 but lists 46",
        "name": "spare_x_hold does not fit spare_<group>_<kind>",
        "master": "master INVx3_ASAP7_75t_R of _101_ is in none of the LEFs",
        "instance": "net din names unknown instance _105_",
        "net": "unexpected PIN in net din",
        "open": "NETS closed by END DESIGN",
    }
    for case, design in cases.items():
        result = check(design)
        assert result.returncode == 1, case
        assert messages[case] in result.stderr, (case, result.stderr)

    no_components = tmp_path / "empty.def"
    no_components.write_text("VERSION 5.8 ;\nDESIGN spare_block ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
    result = check(no_components)
    assert result.returncode == 1
    assert "has no COMPONENTS section" in result.stderr

    assert check(tmp_path / "absent.def").returncode == 1
    assert check(DESIGN, flow_home=None).returncode == 1
    assert check(DESIGN, flow_home=tmp_path).returncode == 1


def test_bad_group_file_fails(tmp_path):
    no_tie = tmp_path / "no_tie.csv"
    no_tie.write_text("kind,master\ninv_0,INVx1_ASAP7_75t_R\n")
    no_header = tmp_path / "no_header.csv"
    no_header.write_text("inv_0,INVx1_ASAP7_75t_R\ntie,TIELOx1_ASAP7_75t_R\n")
    unknown = tmp_path / "unknown.csv"
    unknown.write_text("kind,master\ninv_0,INVx9_ASAP7_75t_R\ntie,TIELOx1_ASAP7_75t_R\n")
    for group in (no_tie, no_header, unknown, tmp_path / "absent.csv"):
        result = check(DESIGN, "--group", str(group))
        assert result.returncode == 1, group.name
        assert result.stderr.startswith("check_spares: "), group.name


# spares taken by a metal-only change

def change_list(tmp_path, *lines, name="change.tsv"):
    path = tmp_path / name
    path.write_text("".join("\t".join(fields) + "\n" for fields in lines))
    return path


NAND_TAKEN = [
    ("use", "spare_0_nand_0", "NAND2x1_ASAP7_75t_R", "NAND2"),
    ("net", "eco2_net_1"),
    ("connect", "spare_0_nand_0", "A", "n1"),
    ("connect", "spare_0_nand_0", "B", "rd_data"),
    ("connect", "spare_0_nand_0", "Y", "eco2_net_1"),
    ("connect", "u_core.count_q$_DFF_P_", "D", "eco2_net_1"),
]

# spare_0_nand_0 off its tie and driving count_q, as the change above leaves it
NAND_IN_LOGIC = [
    (" ( spare_0_nand_0 A ) ( spare_0_nand_0 B )", ""),
    ("( u_core.state_q\\[3\\]$_DFF_P_ D ) + USE SIGNAL", "( u_core.state_q\\[3\\]$_DFF_P_ D ) ( spare_0_nand_0 A ) + USE SIGNAL"),
    ("( u_regfile rd_out ) ( _102_ B ) + USE SIGNAL", "( u_regfile rd_out ) ( _102_ B ) ( spare_0_nand_0 B ) + USE SIGNAL"),
    ("( u_core.count_q$_DFF_P_ D ) ( u_core.flag_q$_DFF_P_ D )", "( u_core.flag_q$_DFF_P_ D )"),
    ("NETS 13 ;", "NETS 14 ;"),
    ("END NETS", "    - eco2_net_1 ( spare_0_nand_0 Y ) ( u_core.count_q$_DFF_P_ D ) + USE SIGNAL ;\nEND NETS"),
]


def test_listed_spare_in_logic_passes(tmp_path):
    design = edited(tmp_path, *NAND_IN_LOGIC)
    changes = change_list(tmp_path, *NAND_TAKEN)
    result = check(design, "--used", str(changes), "--routed")
    assert result.returncode == 0, result.stdout + result.stderr
    for name in ("composition", "count", "ties", "outputs", "used", "distance", "drivers"):
        assert status(result, name) == "PASS", name
    assert "29 spares, 9 logic cells" in result.stdout
    assert "1 spares listed as used by the change, each in use" in result.stdout


def test_unlisted_spare_in_logic_fails(tmp_path):
    design = edited(tmp_path, *NAND_IN_LOGIC)
    result = check(design, "--routed")
    assert result.returncode == 1
    assert "spare_0_nand_0/A: on n1, not on the tie net of group 0" in result.stdout
    assert "spare_0_nand_0/B: on rd_data, not on the tie net of group 0" in result.stdout
    assert "spare_0_nand_0/Y: eco2_net_1 loads u_core.count_q$_DFF_P_/D" in result.stdout
    assert "spare_0_nand_0/A: on n1, neither its tie net nor a clock net" in result.stdout
    assert result.stdout.splitlines()[-1] == "check_spares: FAIL ties outputs drivers"

    # a change list that names another spare leaves this one under every rule
    other = change_list(tmp_path, ("use", "spare_1_nand_0", "NAND2x1_ASAP7_75t_R", "NAND2"))
    result = check(design, "--used", str(other))
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "check_spares: FAIL ties outputs used"
    assert "spare_1_nand_0: listed as used, but its inputs are on the tie" in result.stdout


def test_listed_spare_not_in_use_fails(tmp_path):
    changes = change_list(tmp_path, *NAND_TAKEN)
    result = check(DESIGN, "--used", str(changes))
    assert result.returncode == 1
    assert "spare_0_nand_0: listed as used, but its inputs are on the tie or its output drives nothing" in result.stdout
    assert result.stdout.splitlines()[-1] == "check_spares: FAIL used"

    # inputs moved off the tie but the output left unloaded
    design = edited(tmp_path, *NAND_IN_LOGIC[:3])
    result = check(design, "--used", str(changes))
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "check_spares: FAIL used"

    absent = change_list(tmp_path, ("use", "spare_7_nand_0", "NAND2x1_ASAP7_75t_R", "NAND2"), name="absent.tsv")
    result = check(DESIGN, "--used", str(absent))
    assert result.returncode == 1
    assert "spare_7_nand_0: listed as used, but no such spare" in result.stdout


def test_change_list_without_use_fails(tmp_path):
    changes = change_list(tmp_path, *[line for line in NAND_TAKEN if line[0] != "use"])
    result = check(DESIGN, "--used", str(changes))
    assert result.returncode == 1
    assert "no spare is listed as used" in result.stderr
    assert "check_spares: PASS" not in result.stdout

    result = check(DESIGN, "--used", str(tmp_path / "absent.tsv"))
    assert result.returncode == 1
    assert result.stderr.startswith("check_spares: ")


def test_map_leaves_used_spare_out(tmp_path):
    design = edited(tmp_path, *NAND_IN_LOGIC)
    changes = change_list(tmp_path, *NAND_TAKEN)
    spare_map = tmp_path / "spares.csv"
    result = check(design, "--used", str(changes), "--map", str(spare_map))
    assert result.returncode == 0, result.stdout + result.stderr
    with open(spare_map, newline="") as handle:
        rows = list(csv.DictReader(handle))
    instances = [row["instance"] for row in rows]
    assert len(rows) == 31
    assert "spare_0_nand_0" not in instances
    assert "spare_0_nand_1" in instances and "spare_1_nand_0" in instances
