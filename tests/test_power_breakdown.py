import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def breakdown(*arguments, power=CASES / "power_instances.tsv", netlist=CASES / "power_netlist.v"):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "power_breakdown.py"), "--netlist", str(netlist), "--power", str(power),
         "--def", str(CASES / "power_block.def"), *map(str, arguments)],
        capture_output=True,
        text=True,
    )


def test_kinds_and_units():
    result = breakdown()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "total 0.01 mW" in result.stdout
    lines = result.stdout.splitlines()
    assert any(line.startswith("clock tree") and line.split()[2] == "1" and line.endswith("0.003") for line in lines)
    assert any(line.startswith("repair buffers") and line.endswith("0.004") for line in lines)
    assert any(line.startswith("registers") and line.endswith("0.005") for line in lines)
    # the inverter and the repair buffer feed u_other, so their power is that unit's
    assert any(line.startswith("u_other") and line.endswith("0.007") for line in lines)
    assert "repaired nets: 1 nets carry 1 repair buffers, 0.004 mW" in result.stdout


def test_instance_missing_from_netlist_fails(tmp_path):
    power = tmp_path / "power.tsv"
    power.write_text((CASES / "power_instances.tsv").read_text() + "stray_cell\tBUFx2_ASAP7_75t_R\t0\t0\t0\t0\n")
    result = breakdown(power=power)
    assert result.returncode == 1
    assert "unreadable: stray_cell of the power table is not in the netlist" in result.stdout


def test_netlist_cell_without_power_fails(tmp_path):
    power = tmp_path / "power.tsv"
    power.write_text("".join(line for line in (CASES / "power_instances.tsv").read_text().splitlines(True)
                             if not line.startswith("rebuffer1")))
    result = breakdown(power=power)
    assert result.returncode == 1
    assert "have no power, such as rebuffer1" in result.stdout


def test_unparsed_statement_fails(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text((CASES / "power_netlist.v").read_text().replace("endmodule", "something odd here;\nendmodule"))
    result = breakdown(netlist=netlist)
    assert result.returncode == 1
    assert "unparsed statement" in result.stdout


def test_bad_figure_fails(tmp_path):
    power = tmp_path / "power.tsv"
    power.write_text((CASES / "power_instances.tsv").read_text().replace("4e-6", "four"))
    result = breakdown(power=power)
    assert result.returncode == 1
    assert "is no number" in result.stdout
