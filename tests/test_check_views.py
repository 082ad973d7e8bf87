import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def check(*arguments):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_views.py"), *map(str, arguments)],
        capture_output=True,
        text=True,
    )


def check_lef(lef):
    return check("lef", CASES / lef, CASES / "views_block.def", "--sources", CASES / "views_block.toml")


def check_liberty(lib, ports="views_ports.tsv"):
    return check("liberty", CASES / lib, CASES / ports, "--sdc", CASES / "views_derates.sdc",
                 "--interfaces", "core_in", "core_out", "--title", "func SS")


def check_scan(lib, mode="func", ports=CASES / "views_scan_ports.tsv", sdc=None):
    sdc = sdc or CASES / ("views_scan.sdc" if mode == "func" else "views_scan_shift.sdc")
    return check("liberty", CASES / lib, ports, "--sdc", sdc, "--interfaces", "scan_in", "scan_out",
                 "--title", f"{mode} SS")


# lef

def test_abstract_of_the_routed_block_passes():
    result = check_lef("views_block.lef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "views_block outline: LEF views_block 40.000 x 20.000 um, DEF 40.000 x 20.000 um: PASS" in result.stdout
    assert "views_block signal pins: 7 in the DEF, 7 in the LEF, 0 differences (place within 0.01 um): PASS" in result.stdout
    assert "views_block supply pins: 4 feed points of views_block.toml on VDD, VSS: PASS" in result.stdout
    assert result.stdout.splitlines()[-1] == "3 passed, 0 failed"


def test_moved_pin_fails():
    result = check_lef("views_block_moved.lef")
    assert result.returncode == 1
    assert "1 difference (place within 0.01 um): FAIL" in result.stdout
    assert "out_data[0]: at 20.500, 19.880 um in the LEF, 20.000, 19.880 um in the DEF" in result.stdout
    assert result.stdout.splitlines()[-1] == "2 passed, 1 failed"


def test_missing_pin_and_wrong_layer_fail():
    result = check_lef("views_block_missing.lef")
    assert result.returncode == 1
    assert "scan_in[0]: missing from the LEF" in result.stdout
    assert "in_data[1]: layer M4 in the LEF, M5 in the DEF" in result.stdout


def test_wrong_outline_fails():
    result = check_lef("views_block_outline.lef")
    assert result.returncode == 1
    assert "LEF views_block 40.000 x 21.600 um, DEF 40.000 x 20.000 um: FAIL" in result.stdout
    assert "out_data[0]: interior edge in the LEF, north in the DEF" in result.stdout


def test_supply_pin_off_its_feed_point_fails():
    result = check_lef("views_block_feed.lef")
    assert result.returncode == 1
    assert "VSS M9 30.000, 15.000 um: no VSS pin there" in result.stdout
    assert result.stdout.splitlines()[-1] == "2 passed, 1 failed"


def test_unreadable_lef_fails(tmp_path):
    result = check("lef", tmp_path / "absent.lef", CASES / "views_block.def")
    assert result.returncode == 1
    assert result.stdout.startswith("unreadable: cannot open")
    assert result.stdout.splitlines()[-1] == "0 passed, 1 failed"


# liberty

def test_model_that_agrees_with_the_flat_timing_passes():
    result = check_liberty("views_model.lib")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "func SS core in setup: 4 figures, each within 10 ps: PASS" in result.stdout
    assert "in_data[0] fall (clk): flat -291.0 ps, model -289.5 ps, difference +1.5 ps" in result.stdout
    assert "out_data[0] rise (clk): flat 966.0 ps, model 967.1 ps, difference +1.1 ps" in result.stdout
    assert result.stdout.splitlines()[-1] == "4 passed, 0 failed"


def test_clock_driver_counted_into_the_arcs_fails():
    result = check_liberty("views_model_driver.lib")
    assert result.returncode == 1
    assert "in_data[0] fall (clk): flat -291.0 ps, model -314.5 ps, difference -23.5 ps FAIL" in result.stdout
    assert "out_data[0] rise (clk): flat 966.0 ps, model 993.3 ps, difference +27.3 ps FAIL" in result.stdout
    assert result.stdout.splitlines()[-1] == "0 passed, 4 failed"


def test_missing_arc_fails():
    result = check_liberty("views_model_noarc.lib")
    assert result.returncode == 1
    assert "func SS core out early: 2 of 2 figures without an arc: FAIL" in result.stdout
    assert "out_data[0] rise (clk): no arc in the model" in result.stdout


def test_interface_without_flat_figures_fails():
    result = check("liberty", CASES / "views_model.lib", CASES / "views_ports.tsv", "--sdc", CASES / "views_derates.sdc",
                   "--interfaces", "axi_in")
    assert result.returncode == 1
    assert "axi in setup: no flat figure: FAIL" in result.stdout


def test_unreadable_figures_fail(tmp_path):
    header_only = tmp_path / "header_only.tsv"
    header_only.write_text((CASES / "views_ports.tsv").read_text().splitlines()[0] + "\n")
    result = check("liberty", CASES / "views_model.lib", header_only, "--sdc", CASES / "views_derates.sdc",
                   "--interfaces", "core_in")
    assert result.returncode == 1
    assert "holds no port" in result.stdout

    broken = tmp_path / "broken.lib"
    broken.write_text((CASES / "views_model.lib").read_text().rsplit("}", 2)[0])
    assert check_liberty(broken).returncode == 1


# scan ports

def test_functional_model_of_the_scan_ports_passes():
    result = check_scan("views_scan_model.lib")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "func SS scan in setup: 1 port cut by the constraints, 0 with an arc: PASS" in result.stdout
    assert "func SS scan in setup: 4 figures, each within 10 ps: PASS" in result.stdout
    assert "func SS scan out late: 1 port cut by the constraints, 0 with an arc: PASS" in result.stdout
    assert "func SS scan out early: 1 port cut by the constraints, 0 with an arc: PASS" in result.stdout
    assert result.stdout.splitlines()[-1] == "6 passed, 0 failed"


def test_lenient_scan_in_arc_fails():
    result = check_scan("views_scan_model_lenient.lib")
    assert result.returncode == 1
    assert "func SS scan in setup: 4 figures, each within 10 ps: FAIL" in result.stdout
    assert "scan_in[1] rise (axi_clk): flat -208.0 ps, model -1098.4 ps, difference -890.4 ps FAIL" in result.stdout
    assert "scan_in[1] fall (axi_clk): flat -150.5 ps, model -1038.4 ps, difference -887.9 ps FAIL" in result.stdout
    assert result.stdout.splitlines()[-1] == "5 passed, 1 failed"


def test_kept_scan_out_arc_fails():
    result = check_scan("views_scan_model_kept.lib")
    assert result.returncode == 1
    assert "func SS scan out late: 1 port cut by the constraints, 1 with an arc: FAIL" in result.stdout
    assert "func SS scan out early: 1 port cut by the constraints, 1 with an arc: FAIL" in result.stdout
    assert "scan_out[0]: an arc for a check that the constraints cut" in result.stdout
    assert result.stdout.splitlines()[-1] == "4 passed, 2 failed"


def test_shift_model_of_the_scan_ports_passes():
    result = check_scan("views_scan_shift.lib", mode="shift")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "shift SS scan out late: 2 figures, each within 10 ps: PASS" in result.stdout
    assert "scan_out[0] rise (clk): flat 966.0 ps, model 967.1 ps, difference +1.1 ps" in result.stdout
    assert result.stdout.splitlines()[-1] == "6 passed, 0 failed"


def test_shift_model_without_scan_out_arcs_fails():
    result = check_scan("views_scan_model.lib", mode="shift")
    assert result.returncode == 1
    assert "shift SS scan out late: 2 of 2 figures without an arc: FAIL" in result.stdout
    assert "scan_out[0] rise (clk): no arc in the model" in result.stdout


def test_arc_without_flat_figure_fails(tmp_path):
    ports = tmp_path / "ports.tsv"
    lines = (CASES / "views_scan_ports.tsv").read_text().splitlines()
    ports.write_text("\n".join(line for line in lines if not line.startswith("scan_in[1]")) + "\n")
    result = check_scan("views_scan_model.lib", ports=ports)
    assert result.returncode == 1
    assert "func SS scan in setup: 2 figures, each within 10 ps: FAIL" in result.stdout
    assert "scan_in[1]: an arc in the model but no flat figure" in result.stdout


def test_cut_that_cannot_be_read_fails(tmp_path):
    sdc = tmp_path / "cut.sdc"
    sdc.write_text((CASES / "views_scan.sdc").read_text().replace("[get_ports scan_out*]", "$scan_outputs"))
    result = check_scan("views_scan_model.lib", sdc=sdc)
    assert result.returncode == 1
    assert "cannot tell which ports $scan_outputs names" in result.stdout
    assert result.stdout.splitlines()[-1] == "0 passed, 1 failed"

    sdc.write_text((CASES / "views_scan.sdc").read_text().replace("-setup -to", "-rise -to"))
    result = check_scan("views_scan_model.lib", sdc=sdc)
    assert result.returncode == 1
    assert "-rise is not read by this check" in result.stdout
