#!/usr/bin/env bash
# Synthesis of the FPGA top with the gated-clock step between elaboration and mapping.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
top=${TOP:-fhc_fpga_top}
out=${OUT:-$root/build/synth}
mkdir -p "$out"
export TMPDIR=/tmp

mapfile -t chip < <(python3 "$root/tools/chip_files.py" "$root")
mapfile -t fpga < <(ls "$root"/rtl/fpga/*.sv 2>/dev/null || true)
if [ "${#fpga[@]}" -eq 0 ] && [ "$top" = fhc_fpga_top ]; then
  echo "synth: FAIL: no FPGA top under rtl/fpga" >&2
  exit 1
fi

# ELABORATE
yosys -q -l "$out/elaborate.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_verilog -lib $root/flow/fhc_clock_gate_marker.v
  read_slang -D FHC_FPGA -D SYNTHESIS ${chip[*]} ${fpga[*]} --top $top
  hierarchy -check -top $top
  proc
  flatten
  opt_clean
  memory -nomap
  dffunmap
  write_json $out/elaborated.json
"

# GATED CLOCK STEP
python3 "$root/flow/gated_clock.py" "$out/elaborated.json" "$out/ungated.json" \
  --top "$top" --report "$out/gated_clock.rpt"

# MAP
yosys -q -l "$out/synth.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_json $out/ungated.json
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -o $out/utilization.rpt stat
"

grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C|EHXPLLL" "$out/utilization.rpt" || true
echo "synth: $out/$top.json"
