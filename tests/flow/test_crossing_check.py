import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]


def route(tmp_path, combinational):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    netlist = tmp_path / "crossing.json"
    report = tmp_path / "report.json"
    subprocess.run(["yosys", "-q", "-p", f"read_slang {ROOT}/tests/cases/flow/crossing_pair.sv "
                    f"-G COMBINATIONAL={int(combinational)} --top crossing_pair; "
                    f"synth_ecp5 -top crossing_pair -json {netlist}"], check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--seed", "1",
                    "--json", str(netlist), "--freq", "150", "--timing-allow-fail", "--lpf-allow-unconstrained",
                    "--report", str(report), "--detailed-timing-report", "-l", str(tmp_path / "nextpnr.log")],
                   check=True, capture_output=True)
    return subprocess.run([sys.executable, str(ROOT / "flow" / "crossing_check.py"), str(report)],
                          capture_output=True, text=True)


def test_flop_to_flop_crossing_passes(tmp_path):
    result = route(tmp_path, False)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk_core       -> clk_fh_tx" in result.stdout
    assert "0 failures" in result.stdout


def test_gate_between_domains_fails(tmp_path):
    result = route(tmp_path, True)
    assert result.returncode == 1, result.stdout
    assert "combinational crossing" in result.stdout


def test_report_without_net_timings_fails(tmp_path):
    report = tmp_path / "report.json"
    report.write_text('{"fmax": {}}')
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "crossing_check.py"), str(report)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "no detailed net timings" in result.stdout
