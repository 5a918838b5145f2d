#!/usr/bin/env python3
"""Planted-fault check: draw faults into tests/mutations/table.csv, then show every check catches its fault."""
import argparse
import concurrent.futures
import csv
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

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


def lint(top):
    return ("verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP "
            f"--top-module {top} $({sys.executable} tools/chip_files.py)")


# What each category mutates, what shows that a mutant builds, and which check must catch it.
# Each check is the cheapest one that compares the unit bit for bit. A mutant that passes it
# goes on to the whole unit test ("full"), and only a mutant that passes that too survives.
CATEGORIES = {
    "engine": {"files": ["rtl/engine/fhc_compressor.sv"], "kind": "sv",
               "build": lint("fhc_compressor"),
               "check": "tb/unit/compressor/run.sh cap_noise",
               "full": "tb/unit/compressor/run.sh"},
    "constraints": {"files": ["constraints/fhc_top.lpf"], "kind": "lpf",
                    "build": "true",
                    "check": f"{sys.executable} tools/pinplan/check_pins.py"},
    "flow": {"files": ["flow/gated_clock.py"], "kind": "py",
             "build": f"{sys.executable} -m py_compile flow/gated_clock.py",
             "check": f"{sys.executable} -m pytest -q -x tests/flow"},
    "decompressor": {"files": ["rtl/engine/fhc_decomp_decoder.sv", "rtl/engine/fhc_decomp_datapath.sv",
                               "rtl/engine/fhc_decompressor.sv"], "kind": "sv",
                     "build": lint("fhc_decompressor"),
                     "check": "tb/unit/decompressor/run.sh tests/cases/model/cap_noise.json "
                              "tests/cases/model/ramp_steep.json",
                     "full": "tb/unit/decompressor/run.sh"},
    "deframer": {"files": ["rtl/core/fhc_deframer.sv"], "kind": "sv",
                 "build": lint("fhc_deframer"),
                 "check": "tests/mutations/deframer_benches.sh",
                 "full": "tb/unit/core/run.sh"},
    "radio_rx": {"files": ["rtl/link/fhc_radio_rx_bridge.sv", "rtl/link/fhc_radio_rx_core.sv",
                           "rtl/link/fhc_radio_rx_link.sv"], "kind": "sv",
                 "build": lint("fhc_radio_rx_bridge"),
                 "check": "tests/mutations/radio_link_bench.sh",
                 "full": "tb/unit/link/run.sh"},
}

SKIPPED = ("gone", "does not build")
LONGEST_FIRST = ["deframer", "engine", "radio_rx", "decompressor", "flow", "constraints"]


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


def normal(text):
    return " ".join(text.split())


def mutate_line(kind, line, operator):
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


# DRAW
# A drawn line must be the only one of its text in the file, so that a row finds it by its
# text after other edits move it.
def draw(category, count, seed):
    rows = read_table()
    rng = random.Random(seed)
    spec = CATEGORIES[category]
    taken = {(row["file"], normal(row["original"]), row["operator"]) for row in rows}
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
        mutant = mutate_line(spec["kind"], lines[number], operator)
        if mutant is None or mutant == lines[number]:
            continue
        if sum(normal(text) == normal(lines[number]) for text in lines) != 1:
            continue
        if (path, normal(lines[number]), operator) in taken:
            continue
        taken.add((path, normal(lines[number]), operator))
        rows.append({"id": str(len(rows) + 1), "category": category, "file": path,
                     "line": str(number + 1), "operator": operator,
                     "original": lines[number], "mutant": mutant, "status": ""})
        added += 1
    write_table(rows)
    print(f"drew {added} rows for {category}")


# LOCATE
# The row's text decides, with whitespace ignored, and the line number is only a hint that
# picks the nearest of several equal lines.
def locate(row, lines):
    wanted = normal(row["original"])
    hits = [i for i, text in enumerate(lines) if normal(text) == wanted]
    if not hits:
        return None
    hint = int(row["line"]) - 1
    return min(hits, key=lambda i: (abs(i - hint), i))


def copy_tree(destination):
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           capture_output=True, text=True, check=True).stdout.split("\n")
    for name in filter(None, files):
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    (destination / "build").mkdir()


# A check that times out is stopped with everything it started, because a simulator left
# running would hold its copy of the tree.
def shell(command, cwd, timeout, log):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            handle.write(f"\ntimed out after {timeout} s\n")
            return None


# RUN
# Each mutant runs in its own copy of the tree. A mutant that fails its build leaves the
# table, a check that times out has failed as it would in CI, and logs go to build/mutants/.
def run_row(row, timeout, logs):
    start = time.time()
    spec = CATEGORIES[row["category"]]
    lines = (ROOT / row["file"]).read_text().splitlines(keepends=True)
    number = locate(row, [text.rstrip("\n") for text in lines])
    if number is None:
        return {"outcome": "gone", "line": None, "seconds": 0.0}
    with tempfile.TemporaryDirectory(prefix="mutant") as tmp:
        copy = pathlib.Path(tmp) / "tree"
        copy_tree(copy)
        target = copy / row["file"]
        indent = re.match(r"\s*", lines[number]).group(0)
        ending = "\n" if lines[number].endswith("\n") else ""
        lines[number] = indent + row["mutant"].strip() + ending
        target.write_text("".join(lines))
        log = logs / f"row{row['id']}"
        full = False
        if shell(spec["build"], copy, timeout, f"{log}.build.log") != 0:
            outcome = "does not build"
        else:
            status = shell(spec["check"], copy, timeout, f"{log}.check.log")
            if status == 0 and "full" in spec:
                full = True
                status = shell(spec["full"], copy, timeout, f"{log}.full.log")
            outcome = "survived" if status == 0 else "caught" if status is not None else "caught (time-out)"
            if full and outcome != "survived":
                outcome += " by the full check"
    return {"outcome": outcome, "line": number + 1, "seconds": time.time() - start, "full": full}


def run_baseline(category, key, timeout, logs):
    start = time.time()
    with tempfile.TemporaryDirectory(prefix="mutant") as tmp:
        copy = pathlib.Path(tmp) / "tree"
        copy_tree(copy)
        status = shell(CATEGORIES[category][key], copy, timeout, logs / f"baseline_{category}_{key}.log")
    return {"outcome": "passes" if status == 0 else "fails", "seconds": time.time() - start}


def run(ids, jobs, timeout):
    rows = read_table()
    if not rows:
        print("mutate: FAIL: empty table")
        return 1
    unknown = sorted({row["category"] for row in rows} - set(CATEGORIES))
    if unknown:
        print(f"mutate: FAIL: unknown categories {unknown}")
        return 1
    logs = ROOT / "build" / "mutants"
    logs.mkdir(parents=True, exist_ok=True)
    # Equivalent rows run only when named, because no check can catch them.
    chosen = [row for row in rows if (not ids or row["id"] in ids)]
    live = [row for row in chosen if row["status"] not in SKIPPED and (ids or row["status"] != "equivalent")]
    for row in chosen:
        if row not in live:
            print(f"{row['id']:>3} {row['category']:12s} {row['file']}:{row['line']} listed as {row['status']}")

    # The checks must pass on the unchanged tree, or a failure would prove nothing.
    # Longest checks first, so that the short ones fill in at the end.
    categories = sorted({row["category"] for row in live})
    weight = {name: index for index, name in enumerate(LONGEST_FIRST)}
    order = sorted(live, key=lambda row: weight.get(row["category"], len(weight)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        baselines = {(name, "check"): pool.submit(run_baseline, name, "check", timeout, logs)
                     for name in sorted(categories, key=lambda name: weight.get(name, len(weight)))}
        futures = {row["id"]: pool.submit(run_row, row, timeout, logs) for row in order}
        results = {key: future.result() for key, future in futures.items()}
        # A row that needed the full check needs that check to pass on the unchanged tree too.
        for name in sorted({row["category"] for row in live if results[row["id"]].get("full")}):
            baselines[(name, "full")] = pool.submit(run_baseline, name, "full", timeout, logs)
        baselines = {key: future.result() for key, future in baselines.items()}

    failures = []
    for (name, key), result in sorted(baselines.items()):
        print(f"  - {name:12s} unchanged tree: {key} {result['outcome']} ({result['seconds']:.0f} s)")
        if result["outcome"] != "passes":
            failures.append(f"the {name} {key} fails on the unchanged tree")
    for row in live:
        result = results[row["id"]]
        outcome = result["outcome"]
        listed = row["status"] == "equivalent"
        where = f"{row['file']}:{result['line'] or row['line']}"
        if result["line"] and str(result["line"]) != row["line"]:
            where += f" (drawn at {row['line']})"
        print(f"{row['id']:>3} {row['category']:12s} {where} {row['operator']:14s} {outcome}"
              + (" (listed equivalent)" if listed else "") + f" {result['seconds']:.0f} s")
        if outcome == "gone":
            print(f"    line gone, the row leaves the table: {row['original'].strip()}")
        elif outcome == "does not build":
            print(f"    mutant does not build, the row leaves the table: {row['mutant'].strip()}")
        elif outcome == "survived" and not listed:
            failures.append(f"row {row['id']} survived")
        elif outcome.startswith("caught") and listed:
            failures.append(f"row {row['id']} is listed equivalent but its check catches it")

    # Every category keeps at least one planted fault that builds and is not equivalent.
    if not ids:
        active = {}
        for row in rows:
            if row["status"] in SKIPPED or row["status"] == "equivalent":
                continue
            if row["id"] in results and results[row["id"]]["outcome"] in SKIPPED:
                continue
            active[row["category"]] = active.get(row["category"], 0) + 1
        empty = sorted(set(CATEGORIES) - set(active))
        if empty:
            failures.append(f"no live row for {', '.join(empty)}: draw more")
        if len(active) < 3:
            failures.append("fewer than three categories with live rows")
    for failure in failures:
        print(f"mutate: FAIL: {failure}")
    if failures:
        return 1
    print(f"mutate: every planted fault caught ({len(live)} rows run, logs in build/mutants/)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("category", choices=sorted(CATEGORIES))
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--ids", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=int(os.environ.get("CI_JOBS", "6")))
    run_parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    if args.command == "draw":
        draw(args.category, args.count, args.seed)
        return 0
    return run(args.ids, args.jobs, args.timeout)


if __name__ == "__main__":
    sys.exit(main())
