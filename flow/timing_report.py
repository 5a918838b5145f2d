#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: Fmax per clock against its constraint, and hold checks."""
import json
import re
import sys


def hold_summary(log_path):
    """Return (violations, worst slack in ns) from the routed part of a nextpnr log.

    nextpnr prints hold paths only when they fail, so a routed log without the hold section
    counts as clean. A log that never reached the end of routing is an error.
    """
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    if "Routing complete." not in text:
        raise ValueError("no routed timing in " + log_path)
    routed = text.rsplit("Routing complete.", 1)[1]
    if "Max frequency for clock" not in routed:
        raise ValueError("no timing analysis after routing in " + log_path)
    count = re.search(r"Info: (\d+) Hold/min time violations", routed)
    slacks = [float(value) for value in re.findall(r"Info:\s+hold\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s+Source", routed)]
    if count is None:
        if slacks:
            raise ValueError("hold paths without a violation count in " + log_path)
        return 0, None
    if not slacks:
        raise ValueError("hold violation count without paths in " + log_path)
    return int(count.group(1)), min(slacks)


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: timing_report.py report.json [nextpnr.log]", file=sys.stderr)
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
    if len(sys.argv) == 3:
        try:
            violations, worst = hold_summary(sys.argv[2])
        except (OSError, ValueError) as error:
            print(f"timing: FAIL: {error}", file=sys.stderr)
            return 1
        if violations:
            print(f"hold: {violations} violations, worst slack {worst:.2f} ns")
            failed.append("hold")
        else:
            print("hold: no violation reported after routing")
    if failed:
        print("timing: FAIL on " + ", ".join(failed))
        return 1
    print("timing: every clock met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
