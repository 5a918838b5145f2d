#!/usr/bin/env bash
# Self-tests of the testbench models. Exits non-zero if a legal run fails or a planted
# violation does not stop its model with the expected message.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/models"
mkdir -p "$build"
failures=0

if ! command -v verilator > /dev/null; then
  echo "FAIL verilator not found"
  exit 1
fi

# build NAME TOP FILES...
build() {
  local name=$1 top=$2
  shift 2
  rm -rf "$build/$name.obj"
  if ! timeout 900 verilator --binary --timing -j 0 -O2 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$build/$name.obj" -o sim "$@" > "$build/$name.compile.log" 2>&1; then
    echo "FAIL $name (compile, see $build/$name.compile.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# expect_pass NAME CASE: the run ends with PASS and exit status 0
expect_pass() {
  local name=$1 case=$2
  local log="$build/$name.$case.log"
  timeout 600 "$build/$name.obj/sim" "+case=$case" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $name $case" "$log" && ! grep -q "ERROR\|VIOLATION\|%Fatal" "$log"; then
    echo "ok   $name $case"
  else
    echo "FAIL $name $case (status $status, see $log)"
    failures=$((failures + 1))
  fi
}

# expect_stop NAME CASE PATTERN: the model stops the run with a message matching PATTERN
expect_stop() {
  local name=$1 case=$2 pattern=$3
  local log="$build/$name.$case.log"
  timeout 600 "$build/$name.obj/sim" "+case=$case" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "%Fatal" "$log" && grep -q -- "$pattern" "$log"; then
    echo "ok   $name $case stopped: $(grep -m1 -o -- "$pattern.*" "$log" | cut -c1-100)"
  else
    echo "FAIL $name $case: expected a stop on '$pattern' (status $status, see $log)"
    failures=$((failures + 1))
  fi
}

# SDRAM
if build sdram tb_sdram_check "$root/tb/top/tb_sdram.sv" "$root/tb/models/tb_sdram_check.sv"; then
  expect_pass sdram good
  expect_pass sdram refresh
  expect_stop sdram power_up "power-up wait is 100.0 us"
  expect_stop sdram first_command "not PRECHARGE ALL"
  expect_stop sdram init_incomplete "ACTIVE before initialization is complete"
  expect_stop sdram reinit_incomplete "ACTIVE before initialization is complete"
  expect_stop sdram trcd "tRCD: READ to bank 0"
  expect_stop sdram trp "tRP: ACTIVE to bank 0"
  expect_stop sdram tras "tRAS: PRECHARGE of bank 0"
  expect_stop sdram trc "tRC: ACTIVE to bank 0"
  expect_stop sdram twr "tWR: PRECHARGE of bank 0 1 clocks"
  expect_stop sdram trfc "tRFC: ACTIVE after AUTO REFRESH"
  expect_stop sdram tmrd "tMRD: ACTIVE 1 clocks"
  expect_stop sdram refresh_gap "since the last AUTO REFRESH, maximum 140.625 us"
  expect_stop sdram refresh_window "fewer than 4096 AUTO REFRESH commands in the 64.000 ms"
  expect_stop sdram no_row "READ to bank 2 without an open row"
  expect_stop sdram open_bank "ACTIVE to bank 1, which has row 0 open"
  expect_stop sdram mrs_open "MODE REGISTER SET with bank 3 open"
  expect_stop sdram refresh_open "AUTO REFRESH with bank 3 open"
  expect_stop sdram turnaround "controller drives DQ while the SDRAM drives read data"
  expect_stop sdram bus_value "another driver on the bus"
  expect_stop sdram tck "below tCK 10.0 ns"
fi

if [ $failures -ne 0 ]; then
  echo "MODEL SELF-TESTS FAIL ($failures)"
  exit 1
fi
echo "MODEL SELF-TESTS PASS"
