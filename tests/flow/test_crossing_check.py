import json
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]


def route(tmp_path, combinational=False, reset_mode=None):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    netlist = tmp_path / "crossing.json"
    report = tmp_path / "report.json"
    if reset_mode is None:
        read = (f"read_slang {ROOT}/tests/cases/flow/crossing_pair.sv "
                f"-G COMBINATIONAL={int(combinational)} --top crossing_pair")
        top = "crossing_pair"
    else:
        read = (f"read_slang {ROOT}/rtl/common/cdc/fhc_reset_sync.sv {ROOT}/tests/cases/flow/reset_pair.sv "
                f"-G MODE={reset_mode} --top reset_pair")
        top = "reset_pair"
    subprocess.run(["yosys", "-q", "-p", f"{read}; synth_ecp5 -top {top} -json {netlist}"], check=True)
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


def test_reset_synchronizer_passes(tmp_path):
    result = route(tmp_path, reset_mode=0)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk_core       -> clk_fh_tx      2 reset assertion arcs into reset synchronizers" in result.stdout


def test_reset_into_plain_flops_fails(tmp_path):
    result = route(tmp_path, reset_mode=1)
    assert result.returncode == 1, result.stdout
    assert "not a reset synchronizer" in result.stdout


def test_single_flop_reset_release_fails(tmp_path):
    result = route(tmp_path, reset_mode=2)
    assert result.returncode == 1, result.stdout
    assert "not a reset synchronizer" in result.stdout


def test_rgmii_receive_clock_has_a_bound(tmp_path):
    net = {"net": "launch", "driver": "launch_TRELLIS_FF_Q", "port": "Q", "event": "posedge clk_mgmt",
           "endpoints": [{"cell": "first_TRELLIS_FF_Q", "port": "M", "event": "posedge rgmii_rxc",
                          "delay": [7.5, 7.7]}]}
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"detailed_net_timings": [net]}))
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "crossing_check.py"), str(report)],
                            capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "over 8.00 ns" in result.stdout
    assert "no bound" not in result.stdout
