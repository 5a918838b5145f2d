#!/usr/bin/env python3
"""Prove that the gated-clock step keeps the cycle behavior of one block (SBY, abc pdr)."""
import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))
from chip_files import chip_files  # noqa: E402

# The gate's behavioral view for the proof. A falling-edge flop holds the enable through
# the high phase exactly as the ICG latch does when the enable comes from rising-edge
# flops, which the wrapper below guarantees.
MARKER_VIEW = """module FHC_CLOCK_GATE_MARKER(input CLK, input EN, output GCLK);
  reg enable_sampled;
  always @(negedge CLK) enable_sampled <= EN;
  assign GCLK = CLK & enable_sampled;
endmodule
"""


def run(cmd, log):
    with open(log, "w") as handle:
        return subprocess.run(cmd, stdout=handle, stderr=subprocess.STDOUT).returncode


def wrapper(module, top, clock):
    ports = module["ports"]
    decls, regs, conns = [], [], []
    for name, port in ports.items():
        width = len(port["bits"])
        rng = f"[{width - 1}:0] " if width > 1 else ""
        if name == clock:
            conns.append(f".{name}({name})")
            continue
        if port["direction"] == "input":
            decls.append(f"input wire {rng}{name}")
            regs.append((rng, name))
            conns.append(f".{name}({name}_q)")
        else:
            decls.append(f"output wire {rng}{name}")
            conns.append(f".{name}({name})")
    lines = [f"module proof_wrapper({', '.join(decls)});",
             "  (* gclk *) reg formal_clock;",
             f"  reg {clock} = 1'b0;",
             f"  always @(posedge formal_clock) {clock} <= !{clock};"]
    for rng, name in regs:
        lines.append(f"  reg {rng}{name}_q;")
        lines.append(f"  always @(posedge {clock}) {name}_q <= {name};")
    lines.append(f"  {top} dut({', '.join(conns)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="fhc_compressor")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", default=str(ROOT / "build" / "equiv"))
    parser.add_argument("--source", nargs="*", help="sources instead of the chip tree")
    parser.add_argument("--plant", action="store_true", help="drop one moved enable; the proof must fail")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve() / (args.top + ("_planted" if args.plant else ""))
    out.mkdir(parents=True, exist_ok=True)
    sources = args.source or chip_files(ROOT)

    # ELABORATE AND UNGATE
    script = out / "elaborate.ys"
    script.write_text(
        f"read_verilog -lib {ROOT}/flow/fhc_clock_gate_marker.v\n"
        f"read_slang -D FHC_FPGA -D SYNTHESIS {' '.join(sources)} --top {args.top}\n"
        f"hierarchy -check -top {args.top}\nproc\nflatten\nopt_clean\nmemory -nomap\nopt -full\ndffunmap\n"
        f"write_json {out}/gated.json\n")
    if run(["yosys", "-q", "-s", str(script)], out / "elaborate.log"):
        print(f"equiv: FAIL: elaboration, see {out}/elaborate.log")
        return 1
    if run([sys.executable, str(ROOT / "flow/gated_clock.py"), str(out / "gated.json"),
            str(out / "ungated.json"), "--top", args.top], out / "gated_clock.log"):
        print(f"equiv: FAIL: gated-clock step, see {out}/gated_clock.log")
        return 1

    design = json.loads((out / "gated.json").read_text())
    if args.plant:
        ungated = json.loads((out / "ungated.json").read_text())
        cells = ungated["modules"][args.top]["cells"]
        victim = next((n for n, c in cells.items() if c["type"] in ("$dffe", "$adffe", "$aldffe")
                       and c["connections"].get("EN") and isinstance(c["connections"]["EN"][0], int)), None)
        if victim is None:
            print("equiv: FAIL: nothing to plant")
            return 1
        cells[victim]["connections"]["EN"] = ["1"]
        (out / "ungated.json").write_text(json.dumps(ungated))

    (out / "marker_view.v").write_text(MARKER_VIEW)
    (out / "wrapper.v").write_text(wrapper(design["modules"][args.top], args.top, args.clock))

    # PROOF
    # Every flop is exposed and compared, so equal state is the inductive invariant and
    # the proof does not have to discover it.
    half = ("read_verilog -sv wrapper.v\nhierarchy -top proof_wrapper\nproc\nflatten\n"
            "memory_map\nopt_clean\nexpose -dff\ntechmap\nopt -fast\nsetundef -zero\n")
    (out / "equiv.sby").write_text(
        "[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n"
        "read_json gated.json\nread_verilog marker_view.v\n" + half
        + "delete -port o:*enable_sampled*\nrename proof_wrapper gold\n"
        "design -stash gold\n"
        "read_json ungated.json\n" + half + "rename proof_wrapper gate\ndesign -stash gate\n"
        "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
        "setundef -zero -init\nclk2fflogic\n"
        "miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter\nhierarchy -top miter\n"
        "\n"
        f"[files]\n{out}/gated.json\n{out}/ungated.json\n{out}/marker_view.v\n{out}/wrapper.v\n")
    try:
        code = subprocess.run(["sby", "-f", "equiv.sby"], cwd=out, capture_output=True, text=True,
                              timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"equiv: FAIL: undecided after {args.timeout} s")
        return 1
    status = (out / "equiv" / "status").read_text().split()[0] if (out / "equiv" / "status").exists() else "ERROR"
    expected = "FAIL" if args.plant else "PASS"
    print(f"equiv {args.top}{' (planted)' if args.plant else ''}: {status}")
    if status != expected:
        print(code.stdout[-2000:])
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
