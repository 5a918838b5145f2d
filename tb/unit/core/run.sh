#!/bin/sh
# Core-domain unit tests. Exits non-zero if any test fails or cannot run.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${CORE_BUILD:-$root/build/core/unit}"
mkdir -p "$build"
status=0

# Tests that need the package run in Verilator, and the others in Icarus, where SRAM
# collisions read as unknown.
compile() {
  simulator=$1
  name=$2
  shift 2
  log="$build/$name.compile.log"
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -DFHC_SRAM_COLLISION_X -o "$build/$name.vvp" "$@" >"$log" 2>&1
  else
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
      -Mdir "$build/$name.obj" -o "$name" "$@" >"$log" 2>&1
  fi
  if [ $? -ne 0 ]; then
    echo "FAIL $name (compile, see $log)"
    status=1
    return 1
  fi
  return 0
}

# run name label [plusargs]
run() {
  name=$1
  label=$2
  shift 2
  log="$build/$label.log"
  if [ -f "$build/$name.vvp" ]; then
    timeout 600 vvp -n "$build/$name.vvp" "$@" >"$log" 2>&1
  else
    timeout 600 "$build/$name.obj/$name" "$@" >"$log" 2>&1
  fi
  code=$?
  if [ $code -eq 0 ] && grep -q "^PASS $name" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "PASS $label"
  else
    grep "^FAIL" "$log" | head -3
    echo "FAIL $label (exit $code, see $log)"
    status=1
  fi
}

cd "$root"
core=${CORE_RTL:-rtl/core}
common="rtl/common/fhc_pkg.sv rtl/common/fhc_sram_1r1w.sv $core/fhc_crc_pkg.sv"

# SAMPLE BUFFER
rm -f "$build/tb_ul_sample_buffer.vvp"
compile icarus tb_ul_sample_buffer rtl/common/fhc_sram_1r1w.sv $core/fhc_ul_sample_buffer.sv \
  tb/unit/core/tb_ul_sample_buffer.sv && run tb_ul_sample_buffer tb_ul_sample_buffer
rm -f "$build/tb_dl_sample_buffer.vvp"
compile icarus tb_dl_sample_buffer rtl/common/fhc_sram_1r1w.sv $core/fhc_dl_sample_buffer.sv \
  tb/unit/core/tb_dl_sample_buffer.sv && run tb_dl_sample_buffer tb_dl_sample_buffer

# FRAMER AND DEFRAMER LOOPBACK
compile verilator tb_frame_loopback $common $core/fhc_framer.sv $core/fhc_deframer.sv \
  tb/unit/core/tb_frame_loopback.sv && run tb_frame_loopback tb_frame_loopback

# TIMING, REGISTERS AND LATENCY
compile verilator tb_core_timing rtl/common/fhc_pkg.sv $core/fhc_core_timing.sv $core/fhc_core_regs.sv \
  tb/unit/core/tb_core_timing.sv && run tb_core_timing tb_core_timing

# FRAMER AGAINST MODEL FRAMES
vectors="$root/build/core/vectors"
if compile verilator tb_framer_vectors $common $core/fhc_framer.sv tb/unit/core/tb_framer_vectors.sv; then
  for case in cap_noise ci_lte_r2 loss_ratio_change; do
    if python3 model/make_vectors.py --case "tests/cases/model/$case.json" --out "$vectors/$case" \
        >"$build/vectors_$case.log" 2>&1; then
      run tb_framer_vectors "tb_framer_vectors_$case" "+vectors=$vectors/$case"
    else
      echo "FAIL tb_framer_vectors_$case (vector generation, see $build/vectors_$case.log)"
      status=1
    fi
  done
fi

# DEFRAMER AGAINST MODEL COUNTERS
if compile verilator tb_deframer_vectors $common $core/fhc_deframer.sv tb/unit/core/tb_deframer_vectors.sv; then
  for case in cap_noise ci_lte_r2 loss_ratio_change; do
    if [ -f "$vectors/$case/fh_rx_words.txt" ]; then
      run tb_deframer_vectors "tb_deframer_vectors_$case" "+vectors=$vectors/$case"
    else
      echo "FAIL tb_deframer_vectors_$case (no vectors)"
      status=1
    fi
  done
fi

# DEFRAMER WRITE PORT AT THE CAP
# Every segment at the cap, the link 100 ppm fast and frames back to back. A frame must
# commit within 64 cycles of its last word, so the writes never fall behind the link.
if [ ! -x "$build/tb_deframer_vectors.obj/tb_deframer_vectors" ]; then
  echo "FAIL tb_deframer_vectors_deframer_write_worst (not compiled)"
  status=1
elif python3 model/make_vectors.py --case tests/cases/top/deframer_write_worst.json \
    --out "$vectors/deframer_write_worst" >"$build/vectors_deframer_write_worst.log" 2>&1; then
  run tb_deframer_vectors tb_deframer_vectors_deframer_write_worst "+vectors=$vectors/deframer_write_worst" \
    +paced_ppm=100 +lag_limit=64
else
  echo "FAIL tb_deframer_vectors_deframer_write_worst (vector generation, see $build/vectors_deframer_write_worst.log)"
  status=1
fi

# REGISTER BUS THROUGH THE CHIP TOP
chip=$(python3 tools/chip_files.py "$PWD" | sed "s#^$PWD/rtl/core/#$core/#")
compile verilator tb_chip_registers $chip tb/unit/core/tb_chip_registers.sv && \
  run tb_chip_registers tb_chip_registers

exit $status
