#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/decompressor/tb}
vectors=${VECTORS:-$build/vectors}
rtl=${RTL_DIR:-$repo/rtl}
mkdir -p "$build"

if [ -z "${VECTORS:-}" ]; then
  python3 "$repo/tb/unit/decompressor/dev_vectors.py" "$vectors"
fi

# Verilator, because Icarus does not take the package's unpacked array parameters
verilator --binary --timing -j 4 -Wno-fatal -Wno-INITIALDLY \
  --top-module tb_decompressor -Mdir "$build/obj" -o tb_decompressor \
  "$rtl/common/fhc_pkg.sv" \
  "$rtl/common/fhc_sram_1r1w.sv" \
  "$rtl/common/fhc_clock_gate.sv" \
  "$rtl/engine/fhc_decomp_decoder.sv" \
  "$rtl/engine/fhc_decomp_datapath.sv" \
  "$rtl/engine/fhc_decompressor.sv" \
  "$repo/tb/unit/decompressor/tb_decompressor.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/tb_decompressor" +vectors="$vectors" | tee "$build/sim.log"
grep -q '^PASS' "$build/sim.log"
! grep -q -e '^FAIL' -e '%Error' "$build/sim.log"
