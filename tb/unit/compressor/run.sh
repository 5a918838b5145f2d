#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/compressor"
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  for path in "$root"/tests/cases/model/*.json; do
    cases+=("$(basename "$path" .json)")
  done
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "no cases in tests/cases/model" >&2
  exit 1
fi

rtl=(
  "$root/rtl/common/fhc_pkg.sv"
  "$root/rtl/common/fhc_sram_1r1w.sv"
  "$root/rtl/common/fhc_clock_gate.sv"
  "$root/rtl/engine/fhc_comp_predictor.sv"
  "$root/rtl/engine/fhc_comp_quantizer.sv"
  "$root/rtl/engine/fhc_comp_rice.sv"
  "$root/rtl/engine/fhc_bit_packer.sv"
  "$root/rtl/engine/fhc_rate_ctrl.sv"
  "$root/rtl/engine/fhc_compressor.sv"
)
verilator_flags=(--binary --timing -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-DECLFILENAME
                 -Wno-TIMESCALEMOD -Wno-INITIALDLY -I"$root/rtl/common" -j 4)

# QUANTIZER, EXHAUSTIVE
mkdir -p "$out/quantizer"
verilator "${verilator_flags[@]}" --top-module quantizer_tb -Mdir "$out/quantizer" -o quantizer_tb \
  "$root/rtl/common/fhc_pkg.sv" "$root/rtl/engine/fhc_comp_quantizer.sv" \
  "$root/tb/unit/compressor/quantizer_tb.sv" > "$out/quantizer/build.log" 2>&1
"$out/quantizer/quantizer_tb" | tee "$out/quantizer/run.log"
grep -q "^PASS quantizer" "$out/quantizer/run.log"

# ENGINES ON MODEL VECTORS
# The second build returns random data on a same-address RAM read and write and starts
# every flop and RAM from random values, so a port collision or a use of state before
# its restart shows up as a mismatch.
mkdir -p "$out/engine" "$out/engine_random"
verilator "${verilator_flags[@]}" --top-module compressor_tb -Mdir "$out/engine" -o compressor_tb \
  "${rtl[@]}" "$root/tb/unit/compressor/compressor_tb.sv" > "$out/engine/build.log" 2>&1
verilator "${verilator_flags[@]}" -DFHC_SRAM_COLLISION_X --x-assign unique --x-initial unique \
  --top-module compressor_tb -Mdir "$out/engine_random" -o compressor_tb \
  "${rtl[@]}" "$root/tb/unit/compressor/compressor_tb.sv" > "$out/engine_random/build.log" 2>&1

failed=0
for name in "${cases[@]}"; do
  vectors="$out/vectors/$name"
  python3 "$root/model/make_vectors.py" --case "$root/tests/cases/model/$name.json" --out "$vectors" \
    > "$out/engine/$name.model.log"
  for run in gate0 gate30 random; do
    log="$out/engine/$name.$run.log"
    case $run in
      gate0)  args=(+gate_percent=0);  binary="$out/engine/compressor_tb" ;;
      gate30) args=(+gate_percent=30); binary="$out/engine/compressor_tb" ;;
      random) args=(+verilator+seed+7 +verilator+rand+reset+2); binary="$out/engine_random/compressor_tb" ;;
    esac
    if "$binary" +vectors="$vectors" "${args[@]}" > "$log" 2>&1 && grep -q "^PASS compressor" "$log"; then
      echo "$name, $run: $(grep '^PASS' "$log")"
    else
      echo "$name, $run: $(grep -m1 'FAIL' "$log" || tail -1 "$log")"
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "compressor unit test: FAIL" >&2
  exit 1
fi
echo "compressor unit test: PASS"
