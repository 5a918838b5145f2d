#!/bin/sh
# Core-domain unit tests. Exits non-zero if any test fails or cannot run.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/core/unit"
mkdir -p "$build"
status=0

# Icarus cannot elaborate the package's array constants, so tests that need the package
# run in Verilator and the others in Icarus, where SRAM collisions read as unknown.
run_test() {
  simulator=$1
  name=$2
  shift 2
  log="$build/$name.log"
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -DFHC_SRAM_COLLISION_X -o "$build/$name.vvp" "$@" >"$log" 2>&1
    compiled=$?
    command="vvp -n $build/$name.vvp"
  else
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
      -Mdir "$build/$name.obj" -o "$name" "$@" >"$log" 2>&1
    compiled=$?
    command="$build/$name.obj/$name"
  fi
  if [ $compiled -ne 0 ]; then
    echo "FAIL $name (compile)"
    status=1
    return
  fi
  if ! timeout 600 $command >>"$log" 2>&1; then
    echo "FAIL $name (simulation)"
    status=1
    return
  fi
  if grep -q "^PASS $name" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "PASS $name"
  else
    grep "^FAIL" "$log" | head -5
    echo "FAIL $name (see $log)"
    status=1
  fi
}

cd "$root"
common="rtl/common/fhc_pkg.sv rtl/common/fhc_sram_1r1w.sv"

run_test icarus tb_ul_sample_buffer rtl/common/fhc_sram_1r1w.sv rtl/core/fhc_ul_sample_buffer.sv tb/unit/core/tb_ul_sample_buffer.sv
run_test verilator tb_frame_loopback $common rtl/core/fhc_crc_pkg.sv rtl/core/fhc_core_fifo.sv \
  rtl/core/fhc_framer.sv rtl/core/fhc_deframer.sv tb/unit/core/tb_frame_loopback.sv

exit $status
