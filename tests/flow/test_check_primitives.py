import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "tools" / "check_primitives.py"

CLEAN_TOP = """module leaf(input logic a, output logic b);
  assign b = ~a;
endmodule

module fhc_chip_top(input logic clk, input logic a, output logic b, output logic c);
  leaf u_leaf(.a(a), .b(b));
  always_ff @(posedge clk) c <= a;
endmodule
"""


def run_check(root):
    return subprocess.run([sys.executable, str(CHECK), "--root", str(root)], capture_output=True, text=True)


def make_tree(tmp_path, top_text):
    (tmp_path / "rtl" / "common").mkdir(parents=True)
    shutil.copy(ROOT / "rtl" / "common" / "fhc_pkg.sv", tmp_path / "rtl" / "common")
    (tmp_path / "rtl" / "top.sv").write_text(top_text)
    return tmp_path


def test_clean_tree_passes(tmp_path):
    result = run_check(make_tree(tmp_path, CLEAN_TOP))
    assert result.returncode == 0, result.stderr


def test_planted_ebr_fails(tmp_path):
    planted = CLEAN_TOP.replace("  always_ff", "  DP16KD u_ram (.CLKA(clk));\n  always_ff")
    result = run_check(make_tree(tmp_path, planted))
    assert result.returncode != 0
    assert "DP16KD" in result.stderr


def test_planted_primitive_in_real_tree_fails(tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    victim = tmp_path / "rtl" / "common" / "fhc_sram_1r1w.sv"
    text = victim.read_text()
    text = text.replace("endmodule", "  wire unused_clock;\n  DCCA u_gate (.CLKI(clk), .CE(1'b1), .CLKO(unused_clock));\n\nendmodule")
    victim.write_text(text)
    result = run_check(tmp_path)
    assert result.returncode != 0
    assert "DCCA" in result.stderr


def test_undefined_module_fails(tmp_path):
    planted = CLEAN_TOP.replace("leaf u_leaf", "missing_block u_leaf")
    result = run_check(make_tree(tmp_path, planted))
    assert result.returncode != 0
