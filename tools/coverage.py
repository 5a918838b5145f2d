#!/usr/bin/env python3
"""Line coverage of the chip RTL over the top-level cases, from Verilator's line coverage."""
import argparse
import collections
import concurrent.futures
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def run_case(case, out):
    data = out / f"{case}.dat"
    data.unlink(missing_ok=True)
    env = dict(os.environ, TB_TAG="-coverage", VERILATOR_EXTRA="--coverage-line",
               TB_PLUSARGS=f"+verilator+coverage+file+{data}")
    result = subprocess.run([str(ROOT / "tb/top/run.sh"), case], env=env, capture_output=True, text=True)
    (out / f"{case}.log").write_text(result.stdout + result.stderr)
    return case, result.returncode, data.exists()


def parse_info(path):
    files = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("SF:"):
            current = pathlib.Path(line[3:]).resolve()
            files.setdefault(current, {})
        elif line.startswith("DA:") and current is not None:
            number, hits = line[3:].split(",")[:2]
            lines = files[current]
            lines[int(number)] = max(lines.get(int(number), 0), int(hits))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--out", default=str(ROOT / "build" / "coverage"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    cases = args.cases or sorted(path.stem for path in (ROOT / "tests/cases/top").glob("*.json"))

    # RUN CASES
    failed = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for case, status, written in pool.map(lambda name: run_case(name, out), cases):
            print(f"{case}: {'pass' if status == 0 else 'FAIL'}{'' if written else ', no coverage data'}")
            if status != 0:
                failed.append(case)
            if not written:
                print(f"coverage: FAIL: {case} wrote no coverage data", file=sys.stderr)
                return 1

    # MERGE
    info = out / "merged.info"
    subprocess.run(["verilator_coverage", "--write-info", str(info), *[str(out / f"{case}.dat") for case in cases]],
                   check=True)
    files = parse_info(info)
    rtl = (ROOT / "rtl").resolve()
    chip = {path: lines for path, lines in files.items() if rtl in path.parents and "fpga" not in path.parts}
    if not chip:
        print("coverage: FAIL: no chip RTL file in the coverage data", file=sys.stderr)
        return 1

    # REPORT
    folders = collections.defaultdict(lambda: [0, 0])
    rows = []
    for path, lines in sorted(chip.items()):
        hit = sum(1 for count in lines.values() if count > 0)
        folders[path.parent.relative_to(rtl).as_posix()][0] += hit
        folders[path.parent.relative_to(rtl).as_posix()][1] += len(lines)
        rows.append((path.relative_to(ROOT).as_posix(), hit, len(lines)))
    with open(out / "summary.txt", "w") as report:
        report.write(f"cases: {' '.join(cases)}\n")
        report.write(f"failed cases: {' '.join(failed) or 'none'}\n\n")
        for name, hit, total in rows:
            report.write(f"{name:50s} {hit:5d} / {total:5d}  {100.0 * hit / total:5.1f} %\n")
        report.write("\n")
        for name, (hit, total) in sorted(folders.items()):
            report.write(f"rtl/{name:46s} {hit:5d} / {total:5d}  {100.0 * hit / total:5.1f} %\n")
        hit = sum(value[0] for value in folders.values())
        total = sum(value[1] for value in folders.values())
        report.write(f"{'chip RTL':50s} {hit:5d} / {total:5d}  {100.0 * hit / total:5.1f} %\n")
    print((out / "summary.txt").read_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
