#!/usr/bin/env python3
"""Check every routed clock-to-clock arc of a nextpnr-ecp5 report against its bound."""
import collections
import json
import re
import sys

PERIOD_NS = {"clk_core": 1000 / 49.152, "clk_sdram": 1000 / 98.304, "clk_mgmt": 1000 / 62.5,
             "clk_radio_rx": 1000 / 150, "clk_radio_tx": 1000 / 150, "clk_fh_rx": 1000 / 150,
             "clk_fh_tx": 1000 / 150, "clk_eth_tx": 1000 / 125, "clk_eth_rx": 1000 / 125,
             "eth_txc_clk": 1000 / 125, "rgmii_rxc": 1000 / 125}
CLOCK_TO_Q_NS = 0.40                    # TRELLIS_FF at speed grade 8, as nextpnr reports it
EVENT = re.compile(r"(?:posedge|negedge) (?:\$glbnet\$)?(\S+?)(?:\$TRELLIS_IO_IN)?$")


def clock_of(event):
    match = EVENT.match(event)
    return match.group(1) if match else None


def reset_synchronizer_cells(nets):
    # Routed cell names come from nets, so a synchronizer stage is recognized by its wiring.
    # A head stage has no timed data input (its D is a constant), a second stage takes the
    # head's Q, and both are cleared by the same net and have no other timed input.
    clear = {}
    data = {}
    other = set()
    for net in nets:
        for endpoint in net["endpoints"]:
            cell, port = endpoint["cell"], endpoint["port"]
            if port == "LSR":
                clear[cell] = net["net"]
            elif port in ("DI", "M"):
                data.setdefault(cell, []).append((net["driver"], net["port"]))
            else:
                other.add(cell)
    heads = {cell for cell in clear if cell not in data and cell not in other}
    accepted = set()
    for cell, inputs in data.items():
        if cell not in clear or cell in other or len(inputs) != 1:
            continue
        driver, port = inputs[0]
        if port == "Q" and driver in heads and clear[driver] == clear[cell]:
            accepted.update((driver, cell))
    return accepted


def main():
    if len(sys.argv) != 2:
        print("usage: crossing_check.py report.json", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        print("crossing check: FAIL: no detailed net timings in the report (--detailed-timing-report)")
        return 1

    # CROSSING ARCS
    # A data crossing must leave a flop and reach the first flop of the other domain within one
    # destination period, so the synchronizers see a bounded skew. Arcs into LSR are the
    # asynchronous assertion of a two-stage reset synchronizer, whose release is synchronized
    # again.
    synchronizers = reset_synchronizer_cells(nets)
    worst = {}
    resets = collections.Counter()
    failures = []
    for net in nets:
        source = clock_of(net["event"])
        for endpoint in net["endpoints"]:
            destination = clock_of(endpoint["event"])
            if source is None or destination is None or source == destination:
                continue
            pair = (source, destination)
            if endpoint["port"] == "LSR":
                if endpoint["cell"] not in synchronizers:
                    failures.append(f"{source} -> {destination}: reset arc into {endpoint['cell']}, "
                                    "not a reset synchronizer")
                resets[pair] += 1
                continue
            if net["port"] != "Q":
                failures.append(f"{source} -> {destination}: combinational crossing on {net['net']}")
                continue
            delay = CLOCK_TO_Q_NS + max(endpoint["delay"])
            if pair not in worst or delay > worst[pair][0]:
                worst[pair] = (delay, net["net"])
    if not worst and not failures:
        print("crossing check: FAIL: no clock-to-clock arc in the report")
        return 1

    # BOUNDS
    for (source, destination), (delay, name) in sorted(worst.items()):
        if destination not in PERIOD_NS:
            failures.append(f"no bound for destination {destination}")
            continue
        bound = PERIOD_NS[destination]
        verdict = "ok" if delay <= bound else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{source} -> {destination}: {delay:.2f} ns over {bound:.2f} ns on {name}")
        print(f"{source:14s} -> {destination:14s} {delay:6.2f} ns  bound {bound:6.2f} ns  {verdict}  {name}")
    for (source, destination), count in sorted(resets.items()):
        print(f"{source:14s} -> {destination:14s} {count} reset assertion arcs into reset synchronizers")
    for failure in failures:
        print(f"crossing check: FAIL: {failure}")
    print(f"crossing check: {len(worst)} clock pairs with data crossings, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
