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
# The ECP5 cell library goes to read_slang as a library file so that the FPGA top's
# primitive parameters resolve. opt -full folds constant-select write enables into one
# net before the gated-clock step, which would otherwise split RAMs into per-bit lanes.
yosys -q -l "$out/elaborate.log" -p "
  read_verilog -lib $root/flow/fhc_clock_gate_marker.v
  read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v ${SLANG_FLAGS:-} -D FHC_FPGA -D SYNTHESIS ${chip[*]} ${fpga[*]} --top $top
  hierarchy -check -top $top
  proc
  flatten
  opt_clean
  memory -nomap
  opt -full
  dffunmap
  delete =A:blackbox
  write_json $out/elaborated.json
"

# GATED CLOCK STEP
python3 "$root/flow/gated_clock.py" "$out/elaborated.json" "$out/ungated.json" \
  --top "$top" --report "$out/gated_clock.rpt"

# MAP
# Buffers of 128 words or more go to EBR, as the memory plan has them. NETLIST names an
# extra Verilog copy of the mapped netlist for simulation.
yosys -q -l "$out/synth.log" -p "
  read_json $out/ungated.json
  setattr -set ram_style \"block\" t:\$mem_v2 r:SIZE>=128 %i r:WR_PORTS>=1 %i
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -o $out/utilization.rpt stat
  ${NETLIST:+write_verilog -noattr $NETLIST}
"

grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C|EHXPLLL" "$out/utilization.rpt" || true
echo "synth: $out/$top.json"
