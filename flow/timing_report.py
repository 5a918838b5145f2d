#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 JSON report: Fmax per clock against its constraint."""
import json
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: timing_report.py report.json", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    fmax = report.get("fmax")
    if not fmax:
        print("timing: FAIL: no fmax section in the report", file=sys.stderr)
        return 1
    failed = []
    print(f"{'clock':40s} {'achieved MHz':>12s} {'target MHz':>10s} {'slack ns':>9s}")
    for clock, figures in sorted(fmax.items()):
        achieved = figures["achieved"]
        target = figures["constraint"]
        slack = 1000.0 / target - 1000.0 / achieved
        print(f"{clock:40s} {achieved:12.2f} {target:10.2f} {slack:9.3f}")
        if achieved < target:
            failed.append(clock)
    utilization = report.get("utilization", {})
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "DCCA"):
        if kind in utilization:
            used = utilization[kind]["used"]
            available = utilization[kind]["available"]
            print(f"{kind:14s} {used:6d} / {available:6d}")
    if failed:
        print("timing: FAIL on " + ", ".join(failed))
        return 1
    print("timing: every clock met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
