#!/usr/bin/env python3
"""Run every CI check side by side, keep each log, and print one line per check."""
import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
LOGS = ROOT / "build" / "ci"
PY = sys.executable

DIRECTED = ["step", "cap_slow_link", "frame_loss", "scripted", "launch_offset", "radio_clock_stop",
            "domain_resets", "reg_reset_sweep", "pll_loss", "radio_restart", "peer_drift",
            "radio_rx_errors", "radio_rx_error_words", "radio_rx_slip", "fh_rx_cut", "registers", "early_frame",
            "radio_tx_reset", "dup_bad_fcs", "deframer_write_worst", "late_frame", "fh_rx_idle_pattern", "fh_rx_split_sfd", "radio_rx_overflow",
            "trace_probes", "silent_mid_symbol", "launch_offset_idle", "fh_tx_slow"]
DIRECTED += ["axc_offsets", "playout_offset_low", "playout_offset_high", "playout_offset_above"]
DIRECTED += ["radio_rx_resync_odd", "radio_rx_resync_odd4", "radio_rx_resync_even", "radio_rx_early20", "radio_rx_early60"]
DIRECTED += ["radio_rx_early", "deframer_overrun"]
DIRECTED += ["radio_rx_overflow_backlog", "launch_offset_mixed", "radio_rx_lost_in_wait"]
DIRECTED += ["radio_rx_back_to_back"]
DIRECTED += ["dl_play_start", "dl_play_acquire_symbol"]
DIRECTED += ["ul_acquire_early5", "ul_acquire_early6", "ul_acquire_early7", "ul_acquire_early8", "ul_slip_acquire_early"]
DIRECTED += ["dl_acquire_header", "dl_acquire_header_same", "dl_acquire_header_after", "dl_acquire_steps", "fh_rx_catch_up"]

# Management port cases, at FPGA level so that every request crosses the RGMII pins
DIRECTED_FPGA = ["mgmt_mac", "mgmt_resets"]

CHECKS = {
    "package": f"{PY} model/gen_pkg.py --check",
    "lint": "tools/lint.sh",
    "primitives": f"{PY} tools/check_primitives.py && {PY} -m pytest -q tests/flow",
    "pins": f"{PY} tools/pinplan/check_pins.py && {PY} -m pytest -q tests/pinplan",
    "model": f"cd model && {PY} -m pytest -q tests",
    "evm-reduced": f"cd model && {PY} run_evm.py --case ../tests/cases/lte/ci_8axc_1slot.json --no-record",
    "unit-compressor": "tb/unit/compressor/run.sh",
    "unit-decompressor": "tb/unit/decompressor/run.sh",
    "unit-core": "tb/unit/core/run.sh",
    "unit-link": "tb/unit/link/run.sh",
    "unit-mgmt": "tb/unit/mgmt/run.sh",
    "unit-trace": "tb/unit/trace/run.sh",
    "ecp5-models": "sim/ecp5/tests/run.sh",
    "bench-models": "tb/models/run.sh",
    "fpga-smoke": "tb/fpga/run.sh",
    "top-short": "tb/top/run.sh short",
    "top-short-fpga": "tb/top/run.sh short verilator fpga",
    "reset-x": "tb/unit/reset/run.sh",
    "netlist-engines": "tb/netlist/run.sh engines short",
    "synth-pack": "flow/synth.sh && flow/pnr.sh --pack-only",
    "mutants": f"{PY} -m pytest -q tests/mutations && {PY} tools/mutate.py run",
}
CHECKS.update({f"top-{name}": f"tb/top/run.sh {name}" for name in DIRECTED})

CHECKS.update({f"top-{name}-fpga": f"tb/top/run.sh {name} verilator fpga" for name in DIRECTED_FPGA})

# The top-level cases of one level share one Verilator build, which a check of its own
# starts early. A case that comes first waits for it under the build's lock.
SHARED = {"top-build-chip": "chip", "top-build-fpga": "fpga"}
CHECKS.update({name: f"TB_BUILD_ONLY=1 TB_TAG=-build tb/top/run.sh short verilator {level}" for name, level in SHARED.items()})
for name in list(CHECKS):
    if name.startswith("top-"):
        CHECKS[name] = "TB_SHARED=1 " + CHECKS[name]


def known_misses():
    path = ROOT / "tests" / "known_misses.txt"
    misses = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, _, reason = line.partition(" ")
            misses[name] = reason.strip()
    return misses


def run(name, command, timeout):
    log = LOGS / f"{name}.log"
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            status = 124
    return name, status, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CI_JOBS", "6")))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    LOGS.mkdir(parents=True, exist_ok=True)
    misses = known_misses()
    unknown = sorted(set(misses) - set(CHECKS))
    if unknown:
        print(f"known misses name checks that do not exist: {unknown}")
        return 1
    names = args.only or list(CHECKS)
    # Longest first, so the synthesis does not start last, then the shared top-level
    # builds, and the top-level cases last, since they wait for those builds.
    order = sorted(names, key=lambda n: (n != "synth-pack", n not in SHARED, n != "mutants",
                                         n.startswith("top-"), n))
    for level in SHARED.values():
        shutil.rmtree(ROOT / "build" / "tb" / f"shared-{level}", ignore_errors=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, name, CHECKS[name], args.timeout) for name in order]
        for future in concurrent.futures.as_completed(futures):
            name, status, seconds = future.result()
            results[name] = (status, seconds)
            verdict = "pass" if status == 0 else ("known miss" if name in misses else "FAIL")
            print(f"{name:24s} {verdict:10s} {seconds:7.1f} s  build/ci/{name}.log", flush=True)

    failed = [n for n, (s, _) in results.items() if s != 0 and n not in misses]
    missed = [n for n, (s, _) in results.items() if s != 0 and n in misses]
    fixed = [n for n, (s, _) in results.items() if s == 0 and n in misses]
    for name in failed:
        print(f"\n--- {name} (last lines of build/ci/{name}.log)")
        print("\n".join((LOGS / f"{name}.log").read_text().splitlines()[-25:]))
    for name in missed:
        print(f"known miss: {name}: {misses[name]}")
    for name in fixed:
        print(f"known miss now passes, remove it from tests/known_misses.txt: {name}")
    passed = sum(1 for s, _ in results.values() if s == 0)
    print(f"checks: {passed} passed, {len(failed) + len(missed)} failed, of which {len(missed)} known misses")
    print(f"{passed} passed, {len(failed) + len(missed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
