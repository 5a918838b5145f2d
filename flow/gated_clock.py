#!/usr/bin/env python3
"""Move every flop and RAM port behind a clock-gate marker onto the source clock with the gate enable."""
import argparse
import json
import sys

MARKER = "FHC_CLOCK_GATE_MARKER"
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$dffsr": "$dffsre", "$aldff": "$aldffe"}
HAS_ENABLE = {"$dffe", "$adffe", "$dffsre", "$aldffe"}


class GateError(Exception):
    pass


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(self._all_bits(), default=1)
        self.added = 0
        self.gated = {}

    def _all_bits(self):
        for cell in self.module["cells"].values():
            for bits in cell["connections"].values():
                yield from (b for b in bits if isinstance(b, int))
        for port in self.module["ports"].values():
            yield from (b for b in port["bits"] if isinstance(b, int))
        for net in self.module["netnames"].values():
            yield from (b for b in net["bits"] if isinstance(b, int))

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def gate_bits(self, bits, enable, name):
        # One AND per distinct net, shared by every user, so that a RAM whose write-enable
        # bits are one net keeps a single enable and is not split into per-bit lanes.
        result = []
        for bit in bits:
            if bit == "0":
                result.append("0")
                continue
            key = (bit, enable)
            if key not in self.gated:
                self.gated[key] = self.and_gate([bit], [enable], name)[0]
            result.append(self.gated[key])
        return result

    def and_gate(self, left, right, name):
        width = len(left)
        out = self.new_bits(width)
        self.added += 1
        self.cells[f"$gated_clock$and${self.added}${name}"] = {
            "hide_name": 1,
            "type": "$and",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": format(width, "032b"),
                           "B_WIDTH": format(width, "032b"), "Y_WIDTH": format(width, "032b")},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": list(left), "B": list(right), "Y": out},
        }
        return out


def param_int(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def move_cell(net, name, cell, gated, source, enable):
    kind = cell["type"]
    conn = cell["connections"]
    if kind in WITH_ENABLE or kind in HAS_ENABLE:
        if conn.get("CLK") != [gated]:
            raise GateError(f"{name}: gated clock on a port other than CLK")
        conn["CLK"] = [source]
        if kind in WITH_ENABLE:
            cell["type"] = WITH_ENABLE[kind]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            conn["EN"] = [enable]
        else:
            if param_int(cell["parameters"].get("EN_POLARITY", "1")) != 1:
                raise GateError(f"{name}: active-low enable behind a gate is not supported")
            conn["EN"] = net.gate_bits(conn["EN"], enable, name)
        if param_int(cell["parameters"].get("CLK_POLARITY", "1")) != 1:
            raise GateError(f"{name}: falling-edge flop behind a gate")
        return 1
    if kind == "$mem_v2":
        params = cell["parameters"]
        moved = 0
        width = param_int(params["WIDTH"])
        for port in range(param_int(params["RD_PORTS"])):
            if conn["RD_CLK"][port] == gated:
                if not (param_int(params["RD_CLK_ENABLE"]) >> port) & 1:
                    raise GateError(f"{name}: asynchronous read port on a gated clock")
                conn["RD_CLK"][port] = source
                conn["RD_EN"][port] = net.gate_bits([conn["RD_EN"][port]], enable, name)[0]
                moved += 1
        for port in range(param_int(params["WR_PORTS"])):
            if conn["WR_CLK"][port] == gated:
                conn["WR_CLK"][port] = source
                span = slice(port * width, (port + 1) * width)
                conn["WR_EN"][span] = net.gate_bits(conn["WR_EN"][span], enable, name)
                moved += 1
        leftover = [p for p, bits in conn.items() if gated in bits and p not in ("RD_CLK", "WR_CLK")]
        if leftover:
            raise GateError(f"{name}: gated clock on memory port {leftover}")
        return moved
    raise GateError(f"{name}: cell of type {kind} uses a gated clock")


def transform(design, top):
    module = design["modules"][top]
    net = Netlist(module)
    markers = {n: c for n, c in module["cells"].items() if c["type"] == MARKER}
    report = []
    gated_nets = {}
    for name, cell in markers.items():
        conn = cell["connections"]
        if len(conn["CLK"]) != 1 or len(conn["EN"]) != 1 or len(conn["GCLK"]) != 1:
            raise GateError(f"{name}: marker ports must be one bit")
        gated_nets[conn["GCLK"][0]] = (name, conn["CLK"][0], conn["EN"][0])

    for gated, (marker, source, _) in gated_nets.items():
        if source in gated_nets:
            raise GateError(f"{marker}: gate fed by another gate")
        for port in module["ports"].values():
            if gated in port["bits"]:
                raise GateError(f"{marker}: gated clock leaves the module")

    counts = {name: 0 for name in markers}
    for name, cell in list(module["cells"].items()):
        if cell["type"] == MARKER:
            continue
        for gated, (marker, source, enable) in gated_nets.items():
            if any(gated in bits for bits in cell["connections"].values()):
                counts[marker] += move_cell(net, name, cell, gated, source, enable)

    for name in markers:
        del module["cells"][name]
        report.append(f"{name}: {counts[name]} flops or RAM ports moved")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    with open(args.input) as handle:
        design = json.load(handle)
    try:
        report = transform(design, args.top)
    except GateError as error:
        print(f"gated clock step: FAIL: {error}", file=sys.stderr)
        return 1
    empty = [line for line in report if ": 0 flops" in line]
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    text = "\n".join(report) + f"\n{len(report)} gates removed\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    if empty:
        print("gated clock step: FAIL: gate with nothing behind it", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
