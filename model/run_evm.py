#!/usr/bin/env python3
import argparse
import datetime
import json
import shlex
import subprocess
import sys
import time
import zlib
from pathlib import Path

import numpy as np

from fhc import evm, lte

MODEL_DIR = Path(__file__).resolve().parent
REPO_DIR = MODEL_DIR.parent
DEFAULT_CASE = REPO_DIR / "tests" / "cases" / "lte" / "full_load_64axc_10ms.json"

# LIMITS
EVM_LIMIT_PERCENT = {2: 1.5, 4: 6.0}
RATIO_TOLERANCE = 0.01             # engine payload ratio may fall this fraction below nominal

# LINK GEOMETRY
NUM_AXC = 64
NUM_ENGINES = 8
AXC_PER_ENGINE = 8
SAMPLES_PER_BF = 8
BF_PER_SLOT = 1920
CONTAINER_BITS = 30                # 15-bit I and Q
PREAMBLE = bytes([0x55] * 7 + [0xD5])
FCS_RESIDUE = 0x2144DF1C
MIN_FRAME_BYTES = 14 + 20 + 4      # MAC header, metadata header, FCS


class ContractError(Exception):
    pass


def git_commit():
    try:
        commit = subprocess.run(["git", "-C", str(REPO_DIR), "rev-parse", "--short=12", "HEAD"],
                                check=True, capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(REPO_DIR), "status", "--porcelain", "--", "model", "tests"],
                                 check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None
    return commit + ("+dirty" if changes else "")


def frame_bits(frame):
    """Bits of one frame on the link, adding preamble and SFD when the bytes omit them."""
    if not isinstance(frame, (bytes, bytearray)):
        raise ContractError(f"frame is {type(frame).__name__}, not bytes")
    body = frame[len(PREAMBLE):] if frame.startswith(PREAMBLE) else frame
    if len(body) < MIN_FRAME_BYTES:
        raise ContractError(f"frame of {len(body)} bytes after the SFD is shorter than its headers and FCS")
    if zlib.crc32(body) != FCS_RESIDUE:
        raise ContractError("frame FCS does not check")
    return 8 * (len(body) + len(PREAMBLE))


def check_result(res, iq):
    num_bf = iq.shape[1] // SAMPLES_PER_BF
    for name in ("recon", "smoothing_overflow", "bits_per_bf", "frames"):
        if not hasattr(res, name):
            raise ContractError(f"compress() result has no '{name}'")

    recon = np.asarray(res.recon)
    if recon.shape != iq.shape or recon.dtype != np.int16:
        raise ContractError(f"recon is {recon.dtype} {recon.shape}, expected int16 {iq.shape}")

    overflow = np.asarray(res.smoothing_overflow)
    if overflow.shape != (NUM_ENGINES,) or not np.issubdtype(overflow.dtype, np.integer):
        raise ContractError(f"smoothing_overflow is {overflow.dtype} {overflow.shape}, "
                            f"expected integers ({NUM_ENGINES},)")

    bits_per_bf = np.asarray(res.bits_per_bf)
    if bits_per_bf.shape != (num_bf, NUM_ENGINES) or not np.issubdtype(bits_per_bf.dtype, np.integer):
        raise ContractError(f"bits_per_bf is {bits_per_bf.dtype} {bits_per_bf.shape}, "
                            f"expected integers ({num_bf}, {NUM_ENGINES})")
    if np.any(bits_per_bf < 0):
        raise ContractError("bits_per_bf has negative entries")

    if not isinstance(res.frames, (list, tuple)) or not res.frames:
        raise ContractError("frames is empty or not a list")
    return recon, overflow, bits_per_bf


def run_ratio(compress, iq, num_active, first_bfn, ratio):
    entry = {"ratio": ratio, "evm_limit_percent": EVM_LIMIT_PERCENT[ratio], "failures": []}

    started = time.perf_counter()
    res = compress(iq, first_bfn, ratio)
    entry["compress_seconds"] = round(time.perf_counter() - started, 2)
    try:
        recon, overflow, bits_per_bf = check_result(res, iq)
    except ContractError as error:
        entry["failures"].append(f"contract: {error}")
        return entry

    # Added EVM on the active carriers only
    started = time.perf_counter()
    result = evm.measure(iq[:num_active], recon[:num_active])
    entry["evm_seconds"] = round(time.perf_counter() - started, 2)
    entry["evm_percent"] = round(result.percent, 4)
    entry["evm_worst_axc"] = result.worst_axc
    entry["evm_worst_axc_percent"] = round(float(result.per_axc[result.worst_axc]), 4)
    entry["evm_worst_symbol"] = {"axc": result.worst_symbol[0], "symbol": result.worst_symbol[1],
                                 "percent": round(result.worst_symbol[2], 4)}

    # Ratios against 30-bit containers
    try:
        link_bits = sum(frame_bits(frame) for frame in res.frames)
    except ContractError as error:
        entry["failures"].append(f"contract: {error}")
        link_bits = None
    num_samples = iq.shape[1]
    active_engines = num_active // AXC_PER_ENGINE
    payload_bits = int(bits_per_bf.sum())
    active_payload_bits = int(bits_per_bf[:, :active_engines].sum())
    entry["frames"] = len(res.frames)
    entry["link_bits"] = link_bits
    entry["payload_bits"] = payload_bits
    entry["ratio_link"] = round(NUM_AXC * CONTAINER_BITS * num_samples / link_bits, 4) if link_bits else None
    entry["ratio_payload"] = round(NUM_AXC * CONTAINER_BITS * num_samples / max(payload_bits, 1), 4)
    entry["ratio_payload_active"] = round(num_active * CONTAINER_BITS * num_samples
                                          / max(active_payload_bits, 1), 4)
    entry["smoothing_overflow"] = [int(count) for count in overflow]
    entry["smoothing_overflow_total"] = int(overflow.sum())

    # Limits
    if link_bits is not None and payload_bits > link_bits:
        entry["failures"].append(f"engine payload {payload_bits} bits exceeds the {link_bits} frame bits")
    if result.percent > EVM_LIMIT_PERCENT[ratio]:
        entry["failures"].append(f"added EVM {result.percent:.3f} % above {EVM_LIMIT_PERCENT[ratio]} %")
    if entry["smoothing_overflow_total"] != 0:
        entry["failures"].append(f"{entry['smoothing_overflow_total']} smoothing overflows")
    if entry["ratio_payload_active"] < ratio * (1 - RATIO_TOLERANCE):
        entry["failures"].append(f"engine payload ratio {entry['ratio_payload_active']:.4f} "
                                 f"below {ratio * (1 - RATIO_TOLERANCE):.2f}")
    return entry


def figure(value):
    return "n/a" if value is None else f"{value:.3f}"


def write_record(path, summary, command):
    lines = [
        f"# Added EVM, {summary['num_axc']} AxC x {summary['num_slots']} slots",
        "",
        f"We ran the bit-exact compression model on {summary['num_axc']} independent full-load "
        f"{summary['qam_order']}-QAM carriers ({summary['num_slots']} slots, seed {summary['seed']}, "
        f"{summary['backoff_db']} dB back-off, {summary['clipped']} clipped I or Q values) at commit "
        f"`{summary['commit']}`. The result is **{'pass' if summary['pass'] else 'fail'}**.",
        "",
        "```",
        command,
        "```",
        "",
        "| Ratio | Added EVM (%) | Worst AxC (%) | Limit (%) | Ratio on link | Ratio on payload "
        "| Smoothing overflow | Compress (s) |",
        "| --- | --- | --- | --- | --- | --- | --- | --- |",
    ]
    for entry in summary["ratios"]:
        if "evm_percent" in entry:
            lines.append(f"| {entry['ratio']} | {entry['evm_percent']:.3f} | {entry['evm_worst_axc_percent']:.3f} "
                         f"| {entry['evm_limit_percent']} | {figure(entry['ratio_link'])} "
                         f"| {entry['ratio_payload_active']:.3f} | {entry['smoothing_overflow_total']} "
                         f"| {entry['compress_seconds']} |")
        else:
            lines.append(f"| {entry['ratio']} | not measured | | {entry['evm_limit_percent']} | | | | |")

    failures = [f"- ratio {entry['ratio']}: {failure}" for entry in summary["ratios"] for failure in entry["failures"]]
    if failures:
        lines += ["", "Failures:", ""] + failures
    path.write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Added EVM and ratio of the compression model on LTE carriers")
    parser.add_argument("--case", type=Path, default=DEFAULT_CASE)
    parser.add_argument("--axc", type=int, help="active AxCs, a multiple of 8 (the rest carry zeros)")
    parser.add_argument("--slots", type=int)
    parser.add_argument("--ratios", type=int, nargs="+", choices=sorted(EVM_LIMIT_PERCENT))
    parser.add_argument("--output-dir", type=Path, default=REPO_DIR / "build" / "evm")
    parser.add_argument("--record-dir", type=Path, default=REPO_DIR / "runs" / "evm")
    parser.add_argument("--no-record", action="store_true", help="skip the markdown run record")
    args = parser.parse_args(argv)

    try:
        case = lte.load_case(args.case)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    num_axc = args.axc if args.axc is not None else case["num_axc"]
    num_slots = args.slots if args.slots is not None else case["num_slots"]
    ratios = args.ratios or case.get("ratios", [2, 4])
    first_bfn = case.get("first_bfn", 0)
    if not (1 <= num_axc <= NUM_AXC and num_axc % AXC_PER_ENGINE == 0) or num_slots < 1:
        print(f"error: need a multiple of {AXC_PER_ENGINE} AxCs up to {NUM_AXC} and at least one slot",
              file=sys.stderr)
        return 2
    if first_bfn % BF_PER_SLOT:
        print(f"error: first_bfn {first_bfn} is not a slot start", file=sys.stderr)
        return 2

    try:
        from fhc.uplink import compress
    except ImportError as error:
        print(f"error: compression model not available ({error})", file=sys.stderr)
        return 2

    case_path = args.case.resolve()
    case_name = str(case_path.relative_to(REPO_DIR)) if case_path.is_relative_to(REPO_DIR) else str(case_path)
    command = (f"python3 model/run_evm.py --case {shlex.quote(case_name)} --axc {num_axc} --slots {num_slots} "
               f"--ratios {' '.join(str(ratio) for ratio in ratios)}")
    commit = git_commit()
    started = time.perf_counter()

    # Carriers
    waveform = lte.synthesize(num_axc, num_slots, case["seed"], case["backoff_db"], case["qam_order"])
    iq = np.zeros((NUM_AXC, waveform.iq.shape[1], 2), dtype=np.int16)
    iq[:num_axc] = waveform.iq
    generate_seconds = round(time.perf_counter() - started, 2)

    entries = [run_ratio(compress, iq, num_axc, first_bfn, ratio) for ratio in ratios]

    summary = {
        "case": case_name,
        "num_axc": num_axc, "num_slots": num_slots, "seed": case["seed"], "first_bfn": first_bfn,
        "qam_order": case["qam_order"], "backoff_db": case["backoff_db"],
        "clipped": waveform.clipped, "rms": round(waveform.rms, 1), "papr_db": round(waveform.papr_db, 2),
        "commit": commit or "unknown",
        "command": command,
        "generate_seconds": generate_seconds,
        "run_seconds": round(time.perf_counter() - started, 2),
        "ratios": entries,
    }
    if commit is None:
        entries[0]["failures"].append("git commit unknown")
    summary["pass"] = all(not entry["failures"] for entry in entries)

    # Report
    print(f"{num_axc} AxC x {num_slots} slots, seed {case['seed']}, {case['qam_order']}-QAM, "
          f"{case['backoff_db']} dB back-off, {waveform.clipped} clipped, PAPR {waveform.papr_db:.2f} dB")
    for entry in entries:
        if "evm_percent" in entry:
            print(f"ratio {entry['ratio']}: EVM {entry['evm_percent']:.3f} % (worst AxC "
                  f"{entry['evm_worst_axc']} {entry['evm_worst_axc_percent']:.3f} %, limit "
                  f"{entry['evm_limit_percent']} %), ratio link {figure(entry['ratio_link'])} payload "
                  f"{entry['ratio_payload_active']:.3f}, overflow {entry['smoothing_overflow_total']}, "
                  f"{entry['compress_seconds']} s")
        for failure in entry["failures"]:
            print(f"ratio {entry['ratio']}: FAIL {failure}")
    print("PASS" if summary["pass"] else "FAIL")

    name = f"evm_{num_axc}axc_{num_slots}slot"
    args.output_dir.mkdir(parents=True, exist_ok=True)
    json_path = args.output_dir / f"{name}.json"
    json_path.write_text(json.dumps(summary, indent=2) + "\n")
    print(f"summary {json_path}")
    if not args.no_record:
        args.record_dir.mkdir(parents=True, exist_ok=True)
        stamp = datetime.date.today().strftime("%Y%m%d")
        record_path = args.record_dir / f"{name}_{stamp}_{summary['commit'].replace('+', '_')}.md"
        write_record(record_path, summary, command)
        print(f"record {record_path}")

    return 0 if summary["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
