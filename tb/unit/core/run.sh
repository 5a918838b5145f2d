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
compile verilator tb_core_timing rtl/common/fhc_pkg.sv rtl/common/fhc_regfile_2clk.sv $core/fhc_core_timing.sv \
  $core/fhc_core_regs.sv tb/unit/core/tb_core_timing.sv && run tb_core_timing tb_core_timing

# COUNTERS AGAINST THE FLOP COUNTERS
# The reference is the register block as it was before the counters moved to RAM, taken
# from history and given the counter width as a parameter, so that the bench can reach
# saturation at 8 bits as well as compare at 32. It is also given the AxC step offset word
# of (address - 0x010) / 4 and the PLAYOUT_OFFSET limits of the register map.
reference="$build/fhc_core_regs_reference.sv"
if git -C "$root" show 8f7b5c05ce9546c5ec58d0db0c402f03a81f8c8e:rtl/core/fhc_core_regs.sv \
    >"$build/fhc_core_regs_flops.sv" 2>"$build/reference.log" &&
    python3 - "$build/fhc_core_regs_flops.sv" "$reference" <<'PY' 2>>"$build/reference.log"
import sys
text = open(sys.argv[1]).read()
edits = [
    ("module fhc_core_regs\n  import fhc_pkg::*;\n(",
     "module fhc_core_regs_reference\n  import fhc_pkg::*;\n#(parameter int COUNTER_WIDTH = 32) ("),
    ("logic [31:0] counter [NUM_COUNTERS];", "logic [COUNTER_WIDTH-1:0] counter [NUM_COUNTERS];"),
    ("logic [32:0] sum;", "logic [COUNTER_WIDTH:0] sum;"),
    ("sum = (write_strobe && write_counter == i) ? 33'(count_increment[i]) :\n              33'(counter[i]) + 33'(count_increment[i]);",
     "sum = (write_strobe && write_counter == i) ? (COUNTER_WIDTH + 1)'(count_increment[i]) :\n              (COUNTER_WIDTH + 1)'(counter[i]) + (COUNTER_WIDTH + 1)'(count_increment[i]);"),
    ("counter[i] <= sum[32] ? '1 : sum[31:0];", "counter[i] <= sum[COUNTER_WIDTH] ? '1 : sum[COUNTER_WIDTH-1:0];"),
    ("value = counter[counter_index(word[11:2])];", "value = 32'(counter[counter_index(word[11:2])]);"),
    ("axc_step_offset[24*write_word[4:2] +: 24]", "axc_step_offset[24*(int'(write_word[5:2]) - 4) +: 24]"),
    ("axc_step_offset[24*word[4:2] +: 24]", "axc_step_offset[24*(int'(word[5:2]) - 4) +: 24]"),
    ("12'h00C: playout_offset <= access_wdata[11:0];",
     "12'h00C: playout_offset <= access_wdata < 288 ? 12'd288 : access_wdata > 704 ? 12'd704 : access_wdata[11:0];"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"reference edit not found once: {old[:40]}")
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
PY
then
  compile verilator tb_core_regs_counters rtl/common/fhc_pkg.sv rtl/common/fhc_regfile_2clk.sv \
    $core/fhc_core_regs.sv "$reference" tb/unit/core/tb_core_regs_counters.sv && \
    run tb_core_regs_counters tb_core_regs_counters +seed=1 +cycles=1000000
else
  echo "FAIL tb_core_regs_counters (reference from history, see $build/reference.log)"
  status=1
fi

# FRAMER AGAINST MODEL FRAMES
# The staging RAM stops the run on a read of the word being written. framer_discard runs
# at LAUNCH_OFFSET 3 with discard windows, and slow_link takes one entry in two cycles for
# 20 windows, so that frames are dropped. copy_lead sends long segments after short ones
# through the TX bridge, with the link 100 ppm fast, at the lowest offset that the register
# stores, and fails on any underrun.
vectors="$root/build/core/vectors"
tx_bridge="rtl/common/fhc_regfile_2clk.sv rtl/link/fhc_link_pkg.sv rtl/common/cdc/fhc_reset_sync.sv
  rtl/common/cdc/fhc_sync_2ff.sv rtl/common/cdc/fhc_event_sync.sv rtl/common/cdc/fhc_async_fifo.sv
  rtl/link/fhc_fh_tx_core.sv rtl/link/fhc_fh_tx_link.sv rtl/link/fhc_fh_tx_bridge.sv"
if compile verilator tb_framer_vectors +define+FHC_SRAM_COLLISION_CHECK $common $core/fhc_framer.sv \
    $core/fhc_core_regs.sv $tx_bridge tb/unit/core/tb_framer_vectors.sv; then
  for case in cap_noise ci_lte_r2 loss_ratio_change framer_discard; do
    if python3 model/make_vectors.py --case "tests/cases/model/$case.json" --out "$vectors/$case" \
        >"$build/vectors_$case.log" 2>&1; then
      run tb_framer_vectors "tb_framer_vectors_$case" "+vectors=$vectors/$case"
    else
      echo "FAIL tb_framer_vectors_$case (vector generation, see $build/vectors_$case.log)"
      status=1
    fi
  done
  run tb_framer_vectors tb_framer_vectors_framer_discard_offset3 "+vectors=$vectors/framer_discard" +launch_offset=3
  run tb_framer_vectors tb_framer_vectors_slow_link "+vectors=$vectors/ci_lte_r2" +slow_from=40 +slow_windows=20 \
    +slow_period=2
  if python3 tb/unit/core/framer_windows.py --case tests/cases/framer/copy_lead.json --out "$vectors/copy_lead" \
      >"$build/vectors_copy_lead.log" 2>&1; then
    run tb_framer_vectors tb_framer_vectors_copy_lead "+vectors=$vectors/copy_lead" +paced +lowest_offset
  else
    echo "FAIL tb_framer_vectors_copy_lead (vector generation, see $build/vectors_copy_lead.log)"
    status=1
  fi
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
  # The same frames 8 % fast for 40 windows, which overruns the segment queue, and entries
  # every cycle for 40 frames, which overruns the input queue. Frames that lost a write must
  # be given up and counted, and every frame after the burst must commit.
  run tb_deframer_vectors tb_deframer_vectors_segment_overrun "+vectors=$vectors/deframer_write_worst" \
    +paced_ppm=80000 +burst_frames=40
  run tb_deframer_vectors tb_deframer_vectors_input_overrun "+vectors=$vectors/deframer_write_worst" \
    +flood +burst_frames=40
else
  echo "FAIL tb_deframer_vectors_deframer_write_worst (vector generation, see $build/vectors_deframer_write_worst.log)"
  status=1
fi

# REGISTER BUS THROUGH THE CHIP TOP
chip=$(python3 tools/chip_files.py "$PWD" | sed "s#^$PWD/rtl/core/#$core/#")
compile verilator tb_chip_registers $chip tb/unit/core/tb_chip_registers.sv && \
  run tb_chip_registers tb_chip_registers

exit $status
