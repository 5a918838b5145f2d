#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:-short}
simulator=${2:-${SIMULATOR:-verilator}}
level=${3:-${TOP_LEVEL:-chip}}
case_file="$root/tests/cases/top/$name.json"
out="$root/build/tb/$name-$level${TB_TAG:-}"
mkdir -p "$out"
rm -f "$out"/trace_*.txt

# Vectors
python3 "$root/model/make_vectors.py" --case "$case_file" --out "$out/vectors"

# Plusargs from the case
plusargs=$(python3 - "$case_file" "$out/vectors" <<'EOF'
import json, sys
case = json.load(open(sys.argv[1]))
bench = dict(case.get("testbench", {}))
first = case.get("first_bfn", 0)
args = [f"+vectors={sys.argv[2]}"]
for index in case.get("dl_lost", [])[:1]:
    if bench.get("scenario") != "scripted":
        args.append(f"+lost_bfn={(first + 2 * index) % 38400}")
for index in case.get("dl_corrupt", [])[:1]:
    args.append(f"+corrupt_bfn={(first + 2 * index) % 38400}")
for number, (index, flip) in enumerate(case.get("dl_duplicate", [])[:2]):
    args.append(f"+duplicate{number}_bfn={(first + 2 * index) % 38400} +duplicate{number}_flip={flip}")
for index in case.get("dl_late", [])[:1]:
    args.append(f"+late_bfn={(first + 2 * index) % 38400} +late_after_playout=1")
args += [f"+{key}={value}" for key, value in bench.items()]
print(" ".join(args))
EOF
)

# Compile
mapfile -t rtl < <(python3 "$root/tools/chip_files.py" "$root")
tb="$root/tb/top"
sources=("$tb/tb_pkg.sv" "$tb/tb_mgmt_pkg.sv" "$tb/tb_link_rx.sv" "$tb/tb_lvds.sv" "$tb/tb_radio_board.sv" "$tb/tb_fh_peer.sv"
         "$tb/tb_reg_master.sv" "$tb/tb_mgmt_host.sv" "$tb/tb_mdio_phy.sv" "$tb/tb_sdram.sv" "$tb/tb_sdram_pads.sv"
         "$tb/tb_top.sv")
# The FPGA level builds the chip as the FPGA flow does, with the clock gate and mgmt divider
# wrappers of the FPGA build.
defines=()
if [ "$level" = fpga ]; then
  sources+=("$tb/tb_dut_fpga.sv" "$root"/rtl/fpga/*.sv "$root"/sim/ecp5/*.sv "$root/tb/fpga/FHC_CLOCK_GATE_MARKER.sv")
  defines=(FHC_FPGA)
else
  sources+=("$tb/tb_dut_chip.sv")
fi
# TB_BINARY runs a Verilator build made earlier from the same sources, to run many cases
# without compiling each.
if [ -n "${TB_BINARY:-}" ]; then
  run=("$TB_BINARY")
elif [ "$simulator" = iverilog ]; then
  iverilog -g2012 "${defines[@]/#/-D}" -o "$out/tb_top.vvp" -s tb_top -I"$root/rtl/common" -I"$tb" "${sources[@]}" "${rtl[@]}" \
    2>&1 | tee "$out/compile.log"
  run=(vvp -n "$out/tb_top.vvp")
else
  # TB_SHARED makes the cases of one level share one build, made by the first case to take
  # the lock. The caller must remove build/tb/shared-* when the sources change.
  build="$out"
  if [ -n "${TB_SHARED:-}" ]; then
    build="$root/build/tb/shared-$level"
    mkdir -p "$build"
    exec 9> "$build.lock"
    flock 9
  fi
  if [ -z "${TB_SHARED:-}" ] || [ ! -x "$build/obj/Vtb_top" ]; then
    # shellcheck disable=SC2086
    verilator --binary --timing -j 0 -O2 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
      --top-module tb_top +define+FHC_SRAM_COLLISION_CHECK "${defines[@]/#/+define+}" ${VERILATOR_EXTRA:-} \
      --Mdir "$build/obj" -I"$root/rtl/common" -I"$tb" "${rtl[@]}" "${sources[@]}" > "$build/compile.log" 2>&1 \
      || { tail -40 "$build/compile.log"; rm -rf "$build/obj"; echo "top $name: compile failed" >&2; exit 1; }
  fi
  [ -n "${TB_SHARED:-}" ] && exec 9>&-
  run=("$build/obj/Vtb_top")
fi
if [ -n "${TB_BUILD_ONLY:-}" ]; then
  echo "top $level build: done"
  exit 0
fi

# Run
set +e
# shellcheck disable=SC2086
timeout "${TB_TIMEOUT:-3600}" "${run[@]}" $plusargs ${TB_PLUSARGS:-} > "$out/run.log" 2>&1
status=$?
set -e
grep -v "^%Warning" "$out/run.log" | tail -20
if [ "$status" -ne 0 ] || ! grep -q "TESTBENCH PASSED" "$out/run.log" || grep -q "ERROR" "$out/run.log"; then
  echo "top $name: FAIL" >&2
  exit 1
fi

# Trace captures against the model
captures=$(python3 -c 'import json, sys
bench = json.load(open(sys.argv[1])).get("testbench", {})
print(sum(key[:5] == "trace" and key[5:].isdigit() for key in bench))' "$case_file")
if [ "$captures" -gt 0 ]; then
  files=()
  for ((i = 0; i < captures; i++)); do files+=("$out/trace_$i.txt"); done
  if ! python3 "$root/model/trace_expect.py" --vectors "$out/vectors" check "${files[@]}" > "$out/trace_check.log" 2>&1; then
    cat "$out/trace_check.log"
    echo "top $name: FAIL" >&2
    exit 1
  fi
  cat "$out/trace_check.log"
fi
echo "top $name: pass"
