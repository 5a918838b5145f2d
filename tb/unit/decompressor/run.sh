#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/decompressor/tb}
rtl=${RTL_DIR:-$repo/rtl}
here=$repo/tb/unit/decompressor
mkdir -p "$build"
build=$(cd "$build" && pwd)
rtl=$(cd "$rtl" && pwd)

# BUILD
# Verilator
verilator --binary --timing -j 4 -Wno-fatal -Wno-INITIALDLY \
  --top-module tb_decompressor -Mdir "$build/obj" -o tb_decompressor \
  "$rtl/common/fhc_pkg.sv" \
  "$rtl/common/fhc_sram_1r1w.sv" \
  "$rtl/common/fhc_clock_gate.sv" \
  "$rtl/engine/fhc_decomp_decoder.sv" \
  "$rtl/engine/fhc_decomp_datapath.sv" \
  "$rtl/engine/fhc_decompressor.sv" \
  "$here/tb_decompressor.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

simulate() {
  local vectors=$1 log=$2
  if ! "$build/obj/tb_decompressor" +vectors="$vectors" > "$log" 2>&1 \
      || ! grep -q '^PASS' "$log" || grep -q -e 'FAIL' -e '%Error' "$log"; then
    echo "FAIL: $vectors"
    grep -m3 -e FAIL -e '%Error' -e '%Fatal' "$log" || tail -3 "$log"
    return 1
  fi
  echo "$(basename "$vectors"): $(grep '^PASS' "$log")"
}

status=0

# DEVELOPMENT VECTORS
python3 "$here/dev_vectors.py" "$build/dev"
simulate "$build/dev" "$build/dev.log" || status=1

# MODEL VECTORS, EVERY ENGINE
if [ $# -eq 0 ]; then
  set -- "$repo"/tests/cases/model/*.json
fi
cases=()
for case in "$@"; do
  cases+=("$(realpath "$case")")
done
for case in "${cases[@]}"; do
  name=$(basename "$case" .json)
  (cd "$repo/model" && python3 make_vectors.py --case "$case" --out "$build/model/$name" > "$build/model.$name.log" 2>&1) &
done
for job in $(jobs -p); do
  wait "$job" || { echo "FAIL: model/make_vectors.py"; status=1; }
done
for case in "${cases[@]}"; do
  name=$(basename "$case" .json)
  for engine in 0 1 2 3 4 5 6 7; do
    vectors=$build/model/$name.engine$engine
    python3 "$here/model_vectors.py" --vectors "$build/model/$name" --case "$case" \
      --engine "$engine" --out "$vectors" || { status=1; continue; }
    simulate "$vectors" "$vectors.log" || status=1
  done
done

exit $status
