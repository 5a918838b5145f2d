#!/usr/bin/env python3
"""Planted-fault check: draw faults into tests/mutations/table.csv, then show every check catches its fault."""
import argparse
import csv
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests" / "mutations" / "table.csv"
FIELDS = ["id", "category", "file", "line", "operator", "original", "mutant", "status"]

# Fixed operator lists per kind of file. Each maps a regex to its replacement.
OPERATORS = {
    "sv": [
        ("eq_to_ne", r"(?<![=!<>])==(?!=)", "!="),
        ("ne_to_eq", r"!=(?!=)", "=="),
        ("plus_to_minus", r"(?<=\w|\)|\]) \+ (?=\w|\()", " - "),
        ("minus_to_plus", r"(?<=\w|\)|\]) - (?=\w|\()", " + "),
        ("and_to_or", r"&&", "||"),
        ("or_to_and", r"\|\|", "&&"),
        ("lt_to_le", r"(?<![<=]) < (?![<=])", " <= "),
        ("bit_flip", r"1'b0", "1'b1"),
        ("bit_flip_back", r"1'b1", "1'b0"),
    ],
    "lpf": [
        ("site_swap", r'SITE "([A-Z]+)(\d+)"', None),
        ("iotype_lvcmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
        ("drop_iotype", r"IO_TYPE=\w+", "IO_TYPE="),
    ],
    "py": [
        ("eq_to_ne", r"(?<![=!<>])==(?!=)", "!="),
        ("ne_to_eq", r"!=", "=="),
        ("and_to_or", r"\band\b", "or"),
        ("true_to_false", r"\bTrue\b", "False"),
        ("in_to_not_in", r" in (?!range)", " not in "),
    ],
}

# What each category mutates and which check must catch it.
CATEGORIES = {
    "engine": {"files": ["rtl/engine/fhc_compressor.sv"], "kind": "sv",
               "check": "tb/unit/compressor/run.sh"},
    "constraints": {"files": ["constraints/fhc_top.lpf"], "kind": "lpf",
                    "check": "python3 tools/pinplan/check_pins.py"},
    "flow": {"files": ["flow/gated_clock.py"], "kind": "py",
             "check": "python3 -m pytest -q -x tests/flow"},
}


def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def code_line(text):
    stripped = text.strip()
    return stripped and not stripped.startswith(("//", "#", "*", "/*"))


def mutate_line(kind, line, operator, rng):
    for name, pattern, replacement in OPERATORS[kind]:
        if name != operator:
            continue
        matches = list(re.finditer(pattern, line))
        if not matches:
            return None
        match = matches[0]
        if replacement is None:
            number = int(match.group(2))
            new = f'SITE "{match.group(1)}{number + 2}"'
        else:
            new = replacement
        return line[:match.start()] + new + line[match.end():]
    raise SystemExit(f"unknown operator {operator}")


def draw(category, count, seed):
    rows = read_table()
    rng = random.Random(seed)
    spec = CATEGORIES[category]
    added = 0
    tries = 0
    while added < count and tries < 10000:
        tries += 1
        path = rng.choice(spec["files"])
        lines = (ROOT / path).read_text().splitlines()
        number = rng.randrange(len(lines))
        if not code_line(lines[number]):
            continue
        operator = rng.choice([name for name, _, _ in OPERATORS[spec["kind"]]])
        mutant = mutate_line(spec["kind"], lines[number], operator, rng)
        if mutant is None or mutant == lines[number]:
            continue
        rows.append({"id": str(len(rows) + 1), "category": category, "file": path,
                     "line": str(number + 1), "operator": operator,
                     "original": lines[number], "mutant": mutant, "status": ""})
        added += 1
    write_table(rows)
    print(f"drew {added} rows for {category}")


def locate(row):
    lines = (ROOT / row["file"]).read_text().splitlines()
    number = int(row["line"]) - 1
    if 0 <= number < len(lines) and lines[number] == row["original"]:
        return number
    hits = [i for i, text in enumerate(lines) if text == row["original"]]
    return hits[0] if len(hits) == 1 else None


def run_row(row):
    number = locate(row)
    if number is None:
        return "gone"
    with tempfile.TemporaryDirectory() as tmp:
        copy = pathlib.Path(tmp) / "tree"
        files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                               capture_output=True, text=True, check=True).stdout.split("\n")
        for name in filter(None, files):
            source = ROOT / name
            if source.is_file():
                target = copy / name
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(source, target)
        (copy / "build").mkdir()
        target = copy / row["file"]
        lines = target.read_text().splitlines(keepends=True)
        ending = "\n" if lines[number].endswith("\n") else ""
        lines[number] = row["mutant"] + ending
        target.write_text("".join(lines))
        check = CATEGORIES[row["category"]]["check"]
        result = subprocess.run(check, shell=True, cwd=copy, capture_output=True, text=True,
                                timeout=1800)
        return "caught" if result.returncode != 0 else "survived"


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("category", choices=sorted(CATEGORIES))
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--ids", nargs="*")
    args = parser.parse_args()

    if args.command == "draw":
        draw(args.category, args.count, args.seed)
        return 0

    rows = read_table()
    if not rows:
        print("mutate: FAIL: empty table")
        return 1
    failures = 0
    for row in rows:
        if args.ids and row["id"] not in args.ids:
            continue
        if row["status"] in ("gone", "does not build"):
            continue
        outcome = run_row(row)
        expected_equivalent = row["status"] == "equivalent"
        print(f"{row['id']:>3} {row['category']:12s} {row['file']}:{row['line']} {row['operator']:14s} {outcome}"
              + (" (listed equivalent)" if expected_equivalent else ""))
        if outcome == "survived" and not expected_equivalent:
            failures += 1
        if outcome == "gone":
            print(f"    line gone: {row['original'].strip()}")
    categories = {row["category"] for row in rows if row["status"] not in ("gone", "does not build", "equivalent")}
    if len(categories) < 3:
        print("mutate: FAIL: fewer than three categories with live rows")
        return 1
    if failures:
        print(f"mutate: FAIL: {failures} planted faults not caught")
        return 1
    print("mutate: every planted fault caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
