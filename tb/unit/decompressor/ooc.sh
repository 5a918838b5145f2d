#!/usr/bin/env bash
set -euo pipefail
repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$repo/build/decompressor/ooc}
seed=${SEED:-1}
mkdir -p "$out"
export TMPDIR=/tmp

rtl=(
  "$repo/rtl/common/fhc_pkg.sv"
  "$repo/rtl/common/fhc_sram_1r1w.sv"
  "$repo/rtl/common/fhc_clock_gate.sv"
  "$repo/rtl/engine/fhc_decomp_decoder.sv"
  "$repo/rtl/engine/fhc_decomp_datapath.sv"
  "$repo/rtl/engine/fhc_decompressor.sv"
)

# ELABORATE
yosys -q -l "$out/elaborate.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_verilog -lib $repo/flow/fhc_clock_gate_marker.v
  read_slang -D FHC_FPGA -D SYNTHESIS ${rtl[*]} --top fhc_decompressor
  hierarchy -check -top fhc_decompressor
  proc
  flatten
  opt_clean
  memory -nomap
  dffunmap
  write_json $out/elaborated.json
"

# GATED CLOCK STEP
python3 "$repo/flow/gated_clock.py" "$out/elaborated.json" "$out/ungated.json" \
  --top fhc_decompressor --report "$out/gated_clock.rpt"

# MAP
yosys -q -l "$out/synth.log" -p "
  read_json $out/ungated.json
  synth_ecp5 -nowidelut -top fhc_decompressor -json $out/fhc_decompressor.json
  tee -o $out/utilization.rpt stat
"

# PLACE AND ROUTE
# Out of context the ports have no pins, so they are left unconstrained.
frequency=${FREQUENCY:-65.5}
echo "FREQUENCY PORT \"clk\" $frequency MHz;" > "$out/ooc.lpf"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json "$out/fhc_decompressor.json" --lpf "$out/ooc.lpf" \
  --placer static --seed "$seed" --lpf-allow-unconstrained \
  --report "$out/report.json" --detailed-timing-report \
  -l "$out/nextpnr.log"

grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C" "$out/utilization.rpt"
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -1
python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for name, clock in report["fmax"].items():
    print(f"{name}: achieved {clock['achieved']:.2f} MHz, constraint {clock['constraint']:.2f} MHz")
    if clock["achieved"] < clock["constraint"]:
        sys.exit(1)
PY
