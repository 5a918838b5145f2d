#!/usr/bin/env python3
"""Check the routed delay of every clock-to-clock crossing against one destination period."""
import re
import sys

PERIOD_NS = {"clk_core": 1000 / 49.152, "clk_sdram": 1000 / 98.304, "clk_mgmt": 1000 / 62.5,
             "clk_radio_rx": 1000 / 150, "clk_radio_tx": 1000 / 150, "clk_fh_rx": 1000 / 150,
             "clk_fh_tx": 1000 / 150, "clk_eth_tx": 1000 / 125, "clk_eth_rx": 1000 / 125,
             "eth_txc_clk": 1000 / 125}
LINE = re.compile(r"Max delay (?:posedge|negedge) \$glbnet\$(\S+)\s+-> (?:posedge|negedge) \$glbnet\$(\S+)\s*: ([\d.]+) ns")


def main():
    if len(sys.argv) != 2:
        print("usage: crossing_check.py nextpnr.log", file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()
    if "Routing complete" not in text:
        print("crossing check: FAIL: the log has no routed timing")
        return 1
    # The estimate before routing is printed too; only the routed figures count.
    text = text[text.rindex("Routing complete"):]
    found = LINE.findall(text)
    if not found:
        print("crossing check: FAIL: no clock-to-clock delays in the log")
        return 1
    failed = 0
    for source, destination, delay in found:
        if destination not in PERIOD_NS:
            print(f"crossing check: FAIL: no bound for destination {destination}")
            failed += 1
            continue
        bound = PERIOD_NS[destination]
        verdict = "ok" if float(delay) <= bound else "FAIL"
        failed += verdict == "FAIL"
        print(f"{source:14s} -> {destination:14s} {float(delay):6.2f} ns  bound {bound:6.2f} ns  {verdict}")
    print(f"crossing check: {len(found)} crossings, {failed} over their bound")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
