import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import timing_report  # noqa: E402


def place_and_route(tmp_path, name, extra):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    netlist = tmp_path / "hold_shift.json"
    if not netlist.exists():
        subprocess.run(["yosys", "-q", "-p", f"read_slang {ROOT}/tests/cases/flow/hold_shift.sv; "
                        f"synth_ecp5 -top hold_shift -json {netlist}"], check=True)
    log = tmp_path / f"{name}.log"
    report = tmp_path / f"{name}.json"
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--seed", "1",
                    "--json", str(netlist), "--freq", "100", "--timing-allow-fail",
                    "--lpf-allow-unconstrained", "--report", str(report), "-l", str(log), *extra],
                   check=True, capture_output=True)
    return report, log


def test_clock_on_global_network_has_no_hold_violation(tmp_path):
    report, log = place_and_route(tmp_path, "global", [])
    assert timing_report.hold_summary(str(log)) == (0, None)
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "timing_report.py"), str(report), str(log)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold: no violation reported after routing" in result.stdout


def test_clock_on_fabric_routing_fails_hold(tmp_path):
    # Without global promotion the clock skew along the chain beats the flop-to-flop delay.
    report, log = place_and_route(tmp_path, "fabric", ["--no-promote-globals"])
    violations, worst = timing_report.hold_summary(str(log))
    assert violations > 0 and worst < 0.0
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "timing_report.py"), str(report), str(log)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "timing: FAIL on hold" in result.stdout


def test_unrouted_log_is_an_error(tmp_path):
    log = tmp_path / "placed.log"
    log.write_text("Info: Max frequency for clock 'clk': 100.00 MHz (PASS at 50.00 MHz)\n")
    with pytest.raises(ValueError):
        timing_report.hold_summary(str(log))
