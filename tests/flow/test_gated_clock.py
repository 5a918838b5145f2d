import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"
COMMON = [str(ROOT / "rtl/common/fhc_clock_gate.sv"), str(ROOT / "rtl/common/fhc_sram_1r1w.sv")]


def elaborate(tmp_path, source, top):
    netlist = tmp_path / "gated.json"
    script = (f"read_verilog -lib {ROOT}/flow/fhc_clock_gate_marker.v\n"
              f"read_slang -D FHC_FPGA {source} {' '.join(COMMON)} --top {top}\n"
              f"hierarchy -top {top}\nproc\nflatten\nopt_clean\nmemory -nomap\nopt -full\ndffunmap\n"
              f"write_json {netlist}\n")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return netlist


def ungate(tmp_path, netlist, top):
    output = tmp_path / "ungated.json"
    result = subprocess.run([sys.executable, str(ROOT / "flow/gated_clock.py"), str(netlist), str(output),
                             "--top", top], capture_output=True, text=True)
    return result, output


def test_every_gated_element_moves(tmp_path):
    netlist = elaborate(tmp_path, CASES / "gated_block.sv", "gated_block")
    result, output = ungate(tmp_path, netlist, "gated_block")
    assert result.returncode == 0, result.stderr
    assert "3 flops or RAM ports moved" in result.stdout
    module = json.loads(output.read_text())["modules"]["gated_block"]
    types = [cell["type"] for cell in module["cells"].values()]
    assert "FHC_CLOCK_GATE_MARKER" not in types
    clock_bit = module["ports"]["clk"]["bits"][0]
    for cell in module["cells"].values():
        if cell["type"] in ("$dffe", "$adffe", "$aldffe"):
            assert cell["connections"]["CLK"] == [clock_bit]
        if cell["type"] == "$mem_v2":
            assert cell["connections"]["WR_CLK"] == [clock_bit]
            assert cell["connections"]["RD_CLK"] == [clock_bit]


def test_gated_clock_as_data_is_rejected(tmp_path):
    netlist = elaborate(tmp_path, CASES / "gated_misuse.sv", "gated_misuse")
    result, _ = ungate(tmp_path, netlist, "gated_misuse")
    assert result.returncode != 0
    assert "gated clock" in result.stderr and "FAIL" in result.stderr


def test_step_is_proved_equivalent_and_a_planted_fault_is_not(tmp_path):
    sources = [str(CASES / "gated_block.sv")] + COMMON
    base = [sys.executable, str(ROOT / "flow/equiv_gated_clock.py"), "--top", "gated_block",
            "--out", str(tmp_path), "--timeout", "300", "--source"] + sources
    proved = subprocess.run(base, capture_output=True, text=True)
    assert proved.returncode == 0, proved.stdout
    assert "PASS" in proved.stdout
    planted = subprocess.run(base[:2] + ["--plant"] + base[2:], capture_output=True, text=True)
    assert planted.returncode == 0, planted.stdout
    assert "(planted): FAIL" in planted.stdout
