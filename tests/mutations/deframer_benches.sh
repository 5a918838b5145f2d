#!/bin/sh
# The deframer benches of tb/unit/core/run.sh on their own: the framer-to-deframer
# loopback, and the deframer on the frames of one model case.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/mutants/deframer"
mkdir -p "$build"
cd "$root" || exit 1
common="rtl/common/fhc_pkg.sv rtl/common/fhc_sram_1r1w.sv rtl/core/fhc_crc_pkg.sv"
status=0

bench() {
  name=$1
  shift
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
      -Mdir "$build/$name.obj" -o "$name" $common "$@" >"$build/$name.compile.log" 2>&1; then
    echo "FAIL $name (compile, see $build/$name.compile.log)"
    return 1
  fi
}

verdict() {
  name=$1
  log=$2
  if grep -q "^PASS $name" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "PASS $name"
  else
    grep "^FAIL" "$log" | head -3
    echo "FAIL $name (see $log)"
    status=1
  fi
}

# LOOPBACK
if bench tb_frame_loopback rtl/core/fhc_framer.sv rtl/core/fhc_deframer.sv tb/unit/core/tb_frame_loopback.sv; then
  timeout 600 "$build/tb_frame_loopback.obj/tb_frame_loopback" >"$build/loopback.log" 2>&1
  verdict tb_frame_loopback "$build/loopback.log"
else
  status=1
fi

# MODEL FRAMES
if ! python3 model/make_vectors.py --case tests/cases/model/cap_noise.json --out "$build/cap_noise" \
    >"$build/vectors.log" 2>&1; then
  echo "FAIL vector generation (see $build/vectors.log)"
  status=1
elif bench tb_deframer_vectors rtl/core/fhc_deframer.sv tb/unit/core/tb_deframer_vectors.sv; then
  timeout 600 "$build/tb_deframer_vectors.obj/tb_deframer_vectors" "+vectors=$build/cap_noise" \
    >"$build/deframer.log" 2>&1
  verdict tb_deframer_vectors "$build/deframer.log"
else
  status=1
fi

exit $status
