#!/usr/bin/env bash
# Usage: tb/fpga/run.sh [--no-mutants]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
tb="$root/tb/fpga"
work=${FPGA_TB_BUILD:-$root/build/fpga/tb}
mkdir -p "$work"

for tool in iverilog vvp verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

models=("$root"/sim/ecp5/{EHXPLLL,ECLKSYNCB,CLKDIVF,DELAYF,DELAYG,IDDRX2F,IDDRX1F,ODDRX2F,ODDRX1F}.sv)
bench=("$tb/tb_link_driver.sv" "$tb/tb_link_monitors.sv" "$tb/tb_fpga_top.sv")
stub=("$tb/fhc_chip_top_stub.sv")
fpga=("$root"/rtl/fpga/*.sv)
failures=0

# The chip tree does not build in Icarus (unpacked array parameters in fhc_pkg), so the
# real chip top runs in Verilator and the stand-in runs in both.
chip=()
if [ -f "$root/rtl/fhc_chip_top.sv" ]; then
  mapfile -t chip < <(python3 "$root/tools/chip_files.py" "$root")
  chip+=("$tb/FHC_CLOCK_GATE_MARKER.sv")
else
  echo "FAIL rtl/fhc_chip_top.sv not found, only the stand-in chip top is run"
  failures=$((failures + 1))
fi

# LINT
# Warnings of the models and the chip tree are left to their own checks.
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINMISSING -Wno-TIMESCALEMOD -Wno-fatal --top-module fhc_fpga_top \
    -I"$root/rtl/common" "${fpga[@]}" "${chip[@]:-${stub[@]}}" "${models[@]}" > "$work/lint.log" 2>&1
if grep -q "^%Error" "$work/lint.log" || grep "^%Warning" "$work/lint.log" | grep -q "rtl/fpga/"; then
  grep -E "^%(Error|Warning).*(rtl/fpga/|Error)" "$work/lint.log" | head -20
  echo "FAIL lint of rtl/fpga (log $work/lint.log)"
  failures=$((failures + 1))
else
  echo "ok   lint of rtl/fpga"
fi

# run SIMULATOR NAME EXPECT FILES...  (EXPECT is pass or fail)
run() {
  local simulator=$1 name=$2 expect=$3 result=fail
  shift 3
  local log="$work/$name.log"
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -DFHC_FPGA -s tb_fpga_top -I"$root/rtl/common" -o "$work/$name.vvp" \
        "${models[@]}" "$@" "${bench[@]}" > "$log" 2>&1 \
      && timeout "${TB_TIMEOUT:-1200}" vvp -n "$work/$name.vvp" >> "$log" 2>&1 \
      && grep -q "TB_FPGA_TOP PASS" "$log" && result=pass
  else
    rm -rf "$work/$name.obj"
    timeout 1500 verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -DFHC_FPGA --top-module tb_fpga_top \
        -I"$root/rtl/common" -Mdir "$work/$name.obj" -o sim "${models[@]}" "$@" "${bench[@]}" > "$log" 2>&1 \
      && timeout "${TB_TIMEOUT:-1200}" "$work/$name.obj/sim" >> "$log" 2>&1 \
      && grep -q "TB_FPGA_TOP PASS" "$log" && result=pass
  fi
  if [ "$result" = "$expect" ]; then
    echo "ok   $name ($result as expected)"
  else
    echo "FAIL $name: $result, expected $expect (log $log)"
    failures=$((failures + 1))
  fi
}

# SMOKE RUNS
if [ "${#chip[@]}" -gt 0 ]; then
  run verilator chip.verilator pass "${chip[@]}" "${fpga[@]}"
  grep -E "^(ok|FAIL) " "$work/chip.verilator.log"
fi
run icarus stub.icarus pass "${stub[@]}" "${fpga[@]}"
run verilator stub.verilator pass "${stub[@]}" "${fpga[@]}"

# MUTATED FPGA TOP
# mutate NAME FILE SED_EXPRESSION: the FPGA sources with one change, which must differ
mutate() {
  local name=$1 file=$2 expression=$3 dir="$work/mutants/$1"
  mkdir -p "$dir"
  cp "$root"/rtl/fpga/*.sv "$dir/"
  sed -i "$expression" "$dir/$file"
  if cmp -s "$root/rtl/fpga/$file" "$dir/$file"; then
    echo "FAIL mutant $name does not change $file"
    failures=$((failures + 1))
  fi
}

if [ "${1:-}" != "--no-mutants" ]; then
  mutate rx_bit_order fhc_fpga_link_rx.sv 's/\.Q0(word\[4\*lane+3\]), \.Q1(word\[4\*lane+2\]), \.Q2(word\[4\*lane+1\]), \.Q3(word\[4\*lane\])/.Q0(word[4*lane]), .Q1(word[4*lane+1]), .Q2(word[4*lane+2]), .Q3(word[4*lane+3])/'
  run icarus mutant_rx_bit_order fail "${stub[@]}" "$work"/mutants/rx_bit_order/*.sv

  mutate tx_bit_order fhc_fpga_link_tx.sv 's/\.D0(word\[4\*lane+3\]), \.D1(word\[4\*lane+2\]), \.D2(word\[4\*lane+1\]), \.D3(word\[4\*lane\])/.D0(word[4*lane]), .D1(word[4*lane+1]), .D2(word[4*lane+2]), .D3(word[4*lane+3])/'
  run icarus mutant_tx_bit_order fail "${stub[@]}" "$work"/mutants/tx_bit_order/*.sv

  mutate forwarded_clock fhc_fpga_link_tx.sv 's/\.D0(1.b1), \.D1(1.b0), \.D2(1.b1), \.D3(1.b0)/.D0(1'"'"'b1), .D1(1'"'"'b1), .D2(1'"'"'b0), .D3(1'"'"'b0)/'
  run icarus mutant_forwarded_clock fail "${stub[@]}" "$work"/mutants/forwarded_clock/*.sv

  mutate sdram_divider fhc_fpga_top.sv 's/\.CLKOS_DIV(6), \.CLKOS_CPHASE(5)/.CLKOS_DIV(5), .CLKOS_CPHASE(4)/'
  run icarus mutant_sdram_divider fail "${stub[@]}" "$work"/mutants/sdram_divider/*.sv

  mutate lock_gate fhc_fpga_top.sv 's/assign rst_radio_tx_req_n = board_rst_n \& radio_tx_locked;/assign rst_radio_tx_req_n = board_rst_n;/'
  run icarus mutant_lock_gate fail "${stub[@]}" "$work"/mutants/lock_gate/*.sv

  mutate txc_phase fhc_fpga_top.sv 's/\.CLKOS_DIV(4), \.CLKOS_CPHASE(4)/.CLKOS_DIV(4), .CLKOS_CPHASE(3)/'
  run icarus mutant_txc_phase fail "${stub[@]}" "$work"/mutants/txc_phase/*.sv

  mutate dq_driven fhc_fpga_top.sv "s/assign sdram_dq\[i\] = sdram_dq_drive ? data_pin : 1'bz;/assign sdram_dq[i] = data_pin;/"
  run icarus mutant_dq_driven fail "${stub[@]}" "$work"/mutants/dq_driven/*.sv

  # The real chip top sends BFs after its 256 training idles once the core runs, so the
  # TX idle check must fail when it records late after the relock.
  if [ "${#chip[@]}" -gt 0 ]; then
    mkdir -p "$work/mutants/late_record"
    sed 's/"radio_tx reset released after relock");/"radio_tx reset released after relock");\n    #(600 * 6.67);/' \
        "$tb/tb_fpga_top.sv" > "$work/mutants/late_record/tb_fpga_top.sv"
    cmp -s "$tb/tb_fpga_top.sv" "$work/mutants/late_record/tb_fpga_top.sv" \
      && { echo "FAIL mutant late_record does not change tb_fpga_top.sv"; failures=$((failures + 1)); }
    bench_saved=("${bench[@]}")
    bench=("$tb/tb_link_driver.sv" "$tb/tb_link_monitors.sv" "$work/mutants/late_record/tb_fpga_top.sv")
    run verilator mutant_late_record.verilator fail "${chip[@]}" "${fpga[@]}"
    bench=("${bench_saved[@]}")
  fi
fi

if ((failures)); then
  echo "FPGA TOP SMOKE FAIL ($failures)"
  exit 1
fi
echo "FPGA TOP SMOKE PASS"
