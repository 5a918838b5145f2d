#!/usr/bin/env python3
"""Fail if the chip tree instantiates an FPGA primitive or leaves any module undefined."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from chip_files import chip_files  # noqa: E402

YOSYS_SHARE = pathlib.Path(os.environ.get("YOSYS_SHARE", "/usr/local/share/yosys"))


def primitive_names():
    names = set()
    for path in sorted((YOSYS_SHARE / "ecp5").glob("*")):
        if path.suffix not in (".v", ".vh"):
            continue
        for match in re.finditer(r"^\s*module\s+\\?([A-Za-z_$][\w$]*)", path.read_text(), re.M):
            names.add(match.group(1))
    if len(names) < 40:
        raise SystemExit(f"FAIL: only {len(names)} ECP5 primitive names found under {YOSYS_SHARE}/ecp5")
    return names


def text_scan(files, names):
    pattern = re.compile(r"^\s*(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\s*(#|[A-Za-z_])", re.M)
    hits = []
    for name in files:
        text = re.sub(r"//.*", "", pathlib.Path(name).read_text())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in pattern.finditer(text):
            line = text.count("\n", 0, match.start()) + 1
            hits.append(f"{name}:{line}: {match.group(1)}")
    return hits


def elaborate(files, top, names):
    with tempfile.TemporaryDirectory() as tmp:
        netlist = pathlib.Path(tmp) / "chip.json"
        script = pathlib.Path(tmp) / "check.ys"
        script.write_text(
            "read_slang -D SYNTHESIS " + " ".join(files) + f" --top {top}\n"
            f"hierarchy -check -top {top}\n"
            "flatten\n"
            f"write_json {netlist}\n"
        )
        run = subprocess.run(["yosys", "-s", str(script)], capture_output=True, text=True)
        if run.returncode != 0 or not netlist.exists():
            errors = [line for line in run.stdout.splitlines() if "error" in line.lower()]
            return ["elaboration failed:\n" + "\n".join(errors[-20:]) + run.stderr[-2000:]]
        modules = json.loads(netlist.read_text())["modules"]
        if top not in modules:
            return [f"top {top} missing from the elaborated netlist"]
        problems = []
        for name, module in modules.items():
            if name != top and not module.get("attributes", {}).get("blackbox"):
                problems.append(f"module {name} left after flatten")
            if name in names:
                problems.append(f"module {name} has the name of an ECP5 primitive")
        cell_types = {cell["type"] for cell in modules[top]["cells"].values()}
        for cell_type in sorted(t for t in cell_types if not t.startswith("$")):
            note = " (ECP5 primitive)" if cell_type in names else ""
            problems.append(f"non-generic cell after elaboration: {cell_type}{note}")
        return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(pathlib.Path(__file__).resolve().parents[1]))
    parser.add_argument("--top", default="fhc_chip_top")
    args = parser.parse_args()

    names = primitive_names()
    files = chip_files(pathlib.Path(args.root))
    if len(files) < 2:
        print("FAIL: no chip RTL found", file=sys.stderr)
        return 1

    problems = text_scan(files, names) + elaborate(files, args.top, names)
    for problem in problems:
        print("FAIL:", problem, file=sys.stderr)
    if problems:
        return 1
    print(f"primitive check: {len(files)} files, top {args.top}, no FPGA primitive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
