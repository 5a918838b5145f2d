#!/usr/bin/env python3
"""Write a module that puts a block's netlist at one engine and its RTL at every other."""
import argparse
import pathlib
import re
import sys


def ports(text, module):
    header = re.search(rf"^module {module}\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"select wrapper: FAIL: no module {module}")
    declared = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:0\])?\s*([A-Za-z_]\w*);",
                                             text[header.end():], re.M):
        declared.setdefault(name, (direction, width))
    order = [name.strip() for name in header.group(1).split(",")]
    missing = [name for name in order if name not in declared]
    if missing:
        sys.exit(f"select wrapper: FAIL: {module} ports without a declaration: {missing}")
    return [(name, *declared[name]) for name in order]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of MODULE, written beside OUTPUT as MODULE_netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--engine", type=int, required=True, help="engine that gets the netlist")
    parser.add_argument("--pass-engine", action="store_true", help="the RTL takes ENGINE as a parameter")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    netlist_name = f"{args.module}_netlist"
    renamed, count = re.subn(rf"^module {args.module}\(", f"module {netlist_name}(", text, flags=re.M)
    if count != 1:
        sys.exit(f"select wrapper: FAIL: {args.netlist} does not hold module {args.module} once")
    output = pathlib.Path(args.output)
    copy = output.with_name(f"{netlist_name}.v")
    copy.write_text(renamed)

    found = ports(renamed, netlist_name)
    connections = ", ".join(f".{name}({name})" for name, _, _ in found)
    parameter = " #(.ENGINE(ENGINE))" if args.pass_engine else ""
    lines = [f"module {args.module}_select #(parameter int ENGINE = 0) ("]
    lines.append(",\n".join(f"  {direction} wire {width + ' ' if width else ''}{name}"
                            for name, direction, width in found))
    lines.append(");")
    lines.append(f"  if (ENGINE == {args.engine}) begin : g_netlist")
    lines.append(f"    {netlist_name} block ({connections});")
    lines.append("  end else begin : g_rtl")
    lines.append(f"    {args.module}{parameter} block ({connections});")
    lines.append("  end")
    lines.append("endmodule")
    output.write_text("\n".join(lines) + "\n")
    print(copy)
    print(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
