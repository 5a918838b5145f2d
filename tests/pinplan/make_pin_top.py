#!/usr/bin/env python3
"""Write a Verilog top with exactly the plan's ports, to place the LPF with nextpnr."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools" / "pinplan"))

import plan  # noqa: E402


def buses():
    widths = {}
    directions = {}
    for name, port in plan.ports().items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, -1)
        widths[base] = max(widths.get(base, -1), index)
        directions[base] = port.direction
    return widths, directions


def verilog(name="pin_top"):
    widths, directions = buses()
    keyword = {"in": "input wire", "out": "output wire", "inout": "inout wire"}
    declarations = []
    for base, high in widths.items():
        bus = f"[{high}:0] " if high >= 0 else ""
        declarations.append(f"    {keyword[directions[base]]} {bus}{base}")
    inputs = [b for b, d in directions.items() if d == "in"]
    body = [f"    wire mix = ^{{{', '.join(inputs)}}};"]
    body.append("    wire drive = board_rst_n;")
    for base, direction in directions.items():
        if direction == "out":
            body.append(f"    assign {base} = {{{widths[base] + 1 if widths[base] >= 0 else 1}{{mix}}}};")
        elif direction == "inout":
            body.append(f"    assign {base} = drive ? {{{widths[base] + 1 if widths[base] >= 0 else 1}{{mix}}}} : 'bz;")
    return f"module {name} (\n" + ",\n".join(declarations) + "\n);\n" + "\n".join(body) + "\nendmodule\n"


if __name__ == "__main__":
    sys.stdout.write(verilog())
