#!/usr/bin/env python3
"""Invert a parity LUT (an adder or CRC bit) in a copy of a netlist."""
import argparse
import re
import sys

LUT = re.compile(r"^  LUT4 #\((.*?)\) (\S+) \((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def reachable_entries(pins):
    constant = {i: int(pins.get(p, "1'h0")[-1]) for i, p in enumerate("ABCD")
                if pins.get(p, "1'h0").startswith("1'h")}
    return [e for e in range(16) if all((e >> i) & 1 == level for i, level in constant.items())], constant


def is_parity(init, pins):
    entries, constant = reachable_entries(pins)
    inputs = [i for i in range(4) if i not in constant]
    return len(inputs) >= 3 and all((init >> e) & 1 != (init >> (e ^ (1 << i))) & 1
                                    for e in entries for i in inputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--name-contains", default="", help="only LUTs whose instance name holds this")
    args = parser.parse_args()

    # A parity LUT of three or more signals sits on an adder or CRC bit, so it is on the
    # data path, and each of its input combinations comes up about equally often. The
    # first one by instance name is taken, so the choice is the same on every run.
    text = open(args.netlist).read()
    candidates = []
    for match in LUT.finditer(text):
        init = re.search(r"\.INIT\(16'h([0-9a-f]{4})\)", match.group(1))
        pins = dict(PIN.findall(match.group(3)))
        if init and args.name_contains in match.group(2) and is_parity(int(init.group(1), 16), pins):
            candidates.append((match.group(2), match, init, pins))
    if not candidates:
        sys.exit(f"plant: FAIL: no parity LUT in {args.netlist}")
    name, match, init, pins = min(candidates, key=lambda c: c[0])

    # Every reachable entry is flipped, so the output is wrong for every input combination.
    # A single entry was not enough: the one with every input low never came up in short.
    entries = reachable_entries(pins)[0]
    old = int(init.group(1), 16)
    new = old
    for index in entries:
        new ^= 1 << index
    cell = match.group(0).replace(init.group(0), f".INIT(16'h{new:04x})")
    open(args.copy, "w").write(text[:match.start()] + cell + text[match.end():])
    print(f"planted: {name} (output {pins.get('Z')}), INIT {old:04x} -> {new:04x} "
          f"({len(entries)} entries), first of {len(candidates)} parity LUTs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
