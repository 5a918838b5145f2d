#!/usr/bin/env python3
"""Time one unit alone (out of context) through the same synthesis steps as the full design."""
import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))
from chip_files import chip_files  # noqa: E402

CORE = 65.5
LINK = 200.0
ETH = 167.0
MGMT = 83.0
UNITS = {
    "fhc_compressor": {"clk": CORE},
    "fhc_decompressor": {"clk": CORE},
    "fhc_framer": {"clk": CORE},
    "fhc_deframer": {"clk": CORE},
    "fhc_core_timing": {"clk": CORE},
    "fhc_core_regs": {"clk": CORE},
    "fhc_radio_rx_bridge": {"clk_radio_rx": LINK, "clk_core": CORE},
    "fhc_radio_tx_bridge": {"clk_radio_tx": LINK, "clk_core": CORE},
    "fhc_fh_rx_bridge": {"clk_fh_rx": LINK, "clk_core": CORE},
    "fhc_fh_tx_bridge": {"clk_fh_tx": LINK, "clk_core": CORE},
    "fhc_trace": {"clk_core": CORE, "clk_sdram": 131.0, "clk_mgmt": 83.0},
    "fhc_mac_rx": {"clk": ETH},
    "fhc_mac_tx": {"clk": ETH},
    "fhc_mgmt_engine": {"clk": MGMT},
    "fhc_mgmt": {"clk_eth_rx": ETH, "clk_eth_tx": ETH, "clk_mgmt": MGMT},
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "build" / "ooc"))
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve() / f"{args.unit}_seed{args.seed}"
    out.mkdir(parents=True, exist_ok=True)
    clocks = UNITS[args.unit]
    sources = " ".join(chip_files(ROOT))

    # SYNTHESIS, with the gated-clock step as in the full flow
    elaborate = (f"read_verilog -lib {ROOT}/flow/fhc_clock_gate_marker.v\n"
                 f"read_slang -D FHC_FPGA -D SYNTHESIS {sources} --top {args.unit}\n"
                 f"hierarchy -check -top {args.unit}\nproc\nflatten\nopt_clean\nmemory -nomap\n"
                 f"opt -full\ndffunmap\nwrite_json {out}/elaborated.json\n")
    mapping = (f"read_json {out}/ungated.json\n"
               f"setattr -set ram_style \"block\" t:$mem_v2 r:SIZE>=128 %i r:WR_PORTS>=1 %i\n"
               f"synth_ecp5 -nowidelut -top {args.unit} -json {out}/netlist.json\n"
               f"tee -o {out}/utilization.rpt stat\n")
    steps = [
        (["yosys", "-q", "-l", f"{out}/elaborate.log", "-p", elaborate], "elaboration"),
        ([sys.executable, f"{ROOT}/flow/gated_clock.py", f"{out}/elaborated.json", f"{out}/ungated.json",
          "--top", args.unit], "gated-clock step"),
        (["yosys", "-q", "-l", f"{out}/synth.log", "-p", mapping], "mapping"),
    ]
    for command, label in steps:
        if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0:
            print(f"ooc {args.unit}: FAIL: {label}")
            return 1

    # PLACE AND ROUTE
    (out / "clocks.py").write_text("".join(f'ctx.addClock("{name}", {mhz})\n' for name, mhz in clocks.items()))
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
               "--placer", "static", "--seed", str(args.seed), "--json", f"{out}/netlist.json",
               "--pre-pack", f"{out}/clocks.py", "--report", f"{out}/report.json", "--detailed-timing-report",
               "--timing-allow-fail", "-l", f"{out}/nextpnr.log"]
    if subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode != 0:
        print(f"ooc {args.unit}: FAIL: nextpnr, see {out}/nextpnr.log")
        return 1

    report = json.loads((out / "report.json").read_text())
    utilization = report.get("utilization", {})
    cells = {kind: utilization.get(kind, {}).get("used", 0)
             for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")}
    missed = []
    for name, mhz in clocks.items():
        achieved = next((v["achieved"] for k, v in report.get("fmax", {}).items() if re.search(rf"\b{name}\b", k)), None)
        if achieved is None:
            print(f"ooc {args.unit}: FAIL: no Fmax for {name}")
            return 1
        target = mhz
        line = f"{args.unit} seed {args.seed} {name}: {achieved:.1f} MHz (target {target})"
        print(line + " " + " ".join(f"{k}={v}" for k, v in cells.items()))
        if achieved < target:
            missed.append(name)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
