#!/usr/bin/env bash
# Trace unit testbench. Exits non-zero if a case fails or cannot run.
# Usage: run.sh [case...]. The cases full and wrap capture the whole ring and run only
# when named.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${TRACE_BUILD:-$root/build/trace/unit}"
mkdir -p "$build"
status=0

if ! command -v verilator > /dev/null; then
  echo "FAIL verilator not found"
  exit 1
fi

rtl="$root/rtl/common/fhc_sram_2clk.sv $root/rtl/common/fhc_regfile_2clk.sv $root/rtl/common/cdc/fhc_sync_2ff.sv
  $root/rtl/common/cdc/fhc_reset_sync.sv $root/rtl/common/cdc/fhc_event_sync.sv
  $root/rtl/common/cdc/fhc_async_fifo.sv $root/rtl/common/cdc/fhc_handshake.sv
  ${TRACE_RTL:-$root/rtl/trace}/fhc_trace_fifo.sv ${TRACE_RTL:-$root/rtl/trace}/fhc_sdram_ctrl.sv
  ${TRACE_RTL:-$root/rtl/trace}/fhc_trace_capture.sv ${TRACE_RTL:-$root/rtl/trace}/fhc_trace.sv"

# build NAME [VERILATOR OPTIONS...]
build() {
  local name=$1
  shift
  rm -rf "$build/$name.obj"
  # shellcheck disable=SC2086
  if ! timeout 900 verilator --binary --timing -j 0 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=${OPT_FAST:--O0}" --top-module tb_trace -Mdir "$build/$name.obj" -o sim "$@" \
      $rtl "$root/tb/top/tb_sdram.sv" "$root/tb/unit/trace/tb_trace.sv" > "$build/$name.compile.log" 2>&1; then
    echo "FAIL $name (compile, see $build/$name.compile.log)"
    status=1
    return 1
  fi
}

# run NAME CASE [LIMIT]: PASS line, exit status 0 and no error or model stop
run() {
  local name=$1 case=$2 limit=${3:-600}
  local log="$build/$name.$case.log"
  local start=$SECONDS
  timeout "$limit" "$build/$name.obj/sim" "+case=$case" "+seed=${TRACE_SEED:-1}" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -q "^PASS tb_trace $case\$" "$log" && ! grep -q "^ERROR\|%Error\|%Fatal" "$log"; then
    echo "PASS $name $case ($((SECONDS - start)) s)"
  else
    echo "FAIL $name $case (status $code, see $log)"
    grep -m 5 "^ERROR\|%Error\|%Fatal\|^FAIL" "$log" | sed 's/^/     /'
    status=1
  fi
}

cases=${*:-"probes triggers depths stop arm_restart arm_flush read_busy unaligned arm_early
  reset_sdram_capture reset_sdram_read reset_mgmt_read reset_core stall"}

short=$(for case in $cases; do case "$case" in stall | full | wrap) ;; *) echo "$case" ;; esac; done)
if [ -n "$short" ] && build normal; then
  for case in $short; do
    run normal "$case"
  done
fi

case " $cases " in
  *" stall "*)
    # wait_count is 4 bits wide, so 8 is the largest stall that still takes effect
    if build stalled -GSTALL_CYCLES=8; then
      run stalled stall
    fi
    ;;
esac

long=$(for case in $cases; do case "$case" in full | wrap) echo "$case" ;; esac; done)
if [ -n "$long" ] && OPT_FAST=-O2 build full; then
  for case in $long; do
    run full "$case" 14400
  done
fi

exit $status
