import importlib.util
import pathlib

import pytest

spec = importlib.util.spec_from_file_location(
    "mutate", pathlib.Path(__file__).resolve().parents[2] / "tools" / "mutate.py")
mutate = importlib.util.module_from_spec(spec)
spec.loader.exec_module(mutate)


def row(line, original):
    return {"id": "1", "category": "engine", "file": "x.sv", "line": str(line), "operator": "eq_to_ne",
            "original": original, "mutant": original.replace("==", "!="), "status": ""}


LINES = ["module m;", "  assign a = b == c;", "  assign d = e;", "endmodule"]


# LOCATE
def test_line_at_its_hint():
    assert mutate.locate(row(2, "  assign a = b == c;"), LINES) == 1


def test_line_moved_by_an_unrelated_edit():
    moved = ["// new header", "", "module m;", "  logic x;", "  assign a = b == c;", "endmodule"]
    assert mutate.locate(row(2, "  assign a = b == c;"), moved) == 4


def test_line_reindented_and_realigned():
    edited = ["module m;", "    assign a   = b == c;", "endmodule"]
    assert mutate.locate(row(2, "  assign a = b == c;"), edited) == 1


def test_nearest_of_equal_lines():
    twice = ["  x = y == z;", "", "", "", "", "", "  x = y == z;"]
    assert mutate.locate(row(6, "  x = y == z;"), twice) == 6
    assert mutate.locate(row(2, "  x = y == z;"), twice) == 0


def test_line_gone():
    assert mutate.locate(row(2, "  assign a = b == c;"), ["module m;", "  assign a = b != c;"]) is None


# DRAW
def test_draw_takes_only_unique_lines(tmp_path, monkeypatch):
    source = tmp_path / "rtl.sv"
    source.write_text("  a = b == c;\n  a = b == c;\n  d = e == f;\n")
    monkeypatch.setattr(mutate, "ROOT", tmp_path)
    monkeypatch.setattr(mutate, "TABLE", tmp_path / "table.csv")
    monkeypatch.setitem(mutate.CATEGORIES, "scratch", {"files": ["rtl.sv"], "kind": "sv", "build": "true",
                                                       "check": "false"})
    mutate.draw("scratch", 1, seed=3)
    rows = mutate.read_table()
    assert [r["original"] for r in rows] == ["  d = e == f;"]
    assert rows[0]["line"] == "3"


def test_draw_adds_rows_and_keeps_earlier_ones(tmp_path, monkeypatch):
    source = tmp_path / "rtl.sv"
    source.write_text("".join(f"  a{i} = b{i} == c;\n" for i in range(20)))
    monkeypatch.setattr(mutate, "ROOT", tmp_path)
    monkeypatch.setattr(mutate, "TABLE", tmp_path / "table.csv")
    monkeypatch.setitem(mutate.CATEGORIES, "scratch", {"files": ["rtl.sv"], "kind": "sv", "build": "true",
                                                       "check": "false"})
    mutate.draw("scratch", 2, seed=1)
    before = (tmp_path / "table.csv").read_text()
    mutate.draw("scratch", 2, seed=2)
    after = (tmp_path / "table.csv").read_text()
    assert after.startswith(before)
    assert [r["id"] for r in mutate.read_table()] == ["1", "2", "3", "4"]


@pytest.mark.parametrize("operator,line,expected", [
    ("eq_to_ne", "a = b == c;", "a = b != c;"),
    ("bit_flip", "x <= 1'b0;", "x <= 1'b1;"),
    ("lt_to_le", "if (a < b)", "if (a <= b)"),
])
def test_operators(operator, line, expected):
    assert mutate.mutate_line("sv", line, operator) == expected
