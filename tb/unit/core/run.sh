#!/bin/sh
# Core-domain unit tests. Exits non-zero if any test fails or cannot run.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/core/unit"
mkdir -p "$build"
status=0

run_test() {
  name=$1
  shift
  log="$build/$name.log"
  if ! iverilog -g2012 -DFHC_SRAM_COLLISION_X -o "$build/$name.vvp" "$@" >"$log" 2>&1; then
    echo "FAIL $name (compile)"
    status=1
    return
  fi
  if ! timeout 600 vvp -n "$build/$name.vvp" >>"$log" 2>&1; then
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

run_test tb_ul_sample_buffer $common rtl/core/fhc_ul_sample_buffer.sv tb/unit/core/tb_ul_sample_buffer.sv

exit $status
