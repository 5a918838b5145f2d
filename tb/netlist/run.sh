#!/usr/bin/env bash
# Usage: tb/netlist/run.sh engines|chip [case] [--plant]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
scope=${1:-engines}
name=${2:-short}
plant=${3:-}
case_file="$root/tests/cases/top/$name.json"
out="$root/build/netlist/$scope"
mkdir -p "$out"
export TMPDIR=/tmp

# Each entry is a build name, its top and its read_slang flags. The engine run puts the
# netlists at one engine (NETLIST_ENGINE, 0 by default) and keeps the RTL at the others.
engine=${NETLIST_ENGINE:-0}
case $scope in
  engines) builds=("fhc_compressor fhc_compressor" "fhc_decompressor_$engine fhc_decompressor -G ENGINE=$engine") ;;
  chip) builds=("fhc_chip_top fhc_chip_top") ;;
  *) echo "netlist $scope: FAIL: scope is engines or chip" >&2; exit 1 ;;
esac
for tool in yosys yosys-config verilator python3; do
  command -v "$tool" > /dev/null || { echo "netlist $scope: FAIL: $tool not found" >&2; exit 1; }
done

# SYNTHESIS
# flow/synth.sh as committed, with each block as its own top, so every clock gate inside
# it goes through the gated-clock step. NETLIST_KEEP=1 reuses the netlists of a former run.
start=$(date +%s)
pids=()
for build in "${builds[@]}"; do
  read -r label top flags <<< "$build"
  netlist="$out/$label/$top.v"
  if [ "${NETLIST_KEEP:-0}" != 1 ] || [ ! -s "$netlist" ]; then
    rm -f "$netlist"
    TOP=$top OUT="$out/$label" NETLIST="$netlist" SLANG_FLAGS="$flags" "$root/flow/synth.sh" \
      > "$out/$label.synth.log" 2>&1 &
    pids+=($!)
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done
netlists=()
for build in "${builds[@]}"; do
  read -r label top flags <<< "$build"
  if [ ! -s "$out/$label/$top.v" ]; then
    tail -20 "$out/$label.synth.log"
    echo "netlist $scope: FAIL: synthesis of $label" >&2
    exit 1
  fi
  echo "$label: $(tail -1 "$out/$label/gated_clock.rpt"), $(grep -oE "[0-9]+ +LUT4" "$out/$label/utilization.rpt" | tr -s ' ')"
  netlists+=("$out/$label/$top.v")
done
echo "synthesis: $(( $(date +%s) - start )) s"

# PLANTED FAULT
# A parity LUT in the first netlist (the compressor or the chip) is inverted in a scratch
# copy, and the testbench must then report an error.
if [ "$plant" = --plant ]; then
  python3 "$root/tb/netlist/plant_lut.py" "${netlists[0]}" "$out/planted.v"
  netlists[0]="$out/planted.v"
fi

# ENGINE SELECTION
# A copy of the chip top instantiates each engine through a wrapper that picks the netlist
# at the chosen engine and the RTL elsewhere.
if [ "$scope" = engines ]; then
  mkdir -p "$out/wrapper"
  mapfile -t selected < <(
    python3 "$root/tb/netlist/select_wrapper.py" "${netlists[0]}" "$out/wrapper/fhc_compressor_select.v" \
      --module fhc_compressor --engine "$engine" &&
    python3 "$root/tb/netlist/select_wrapper.py" "${netlists[1]}" "$out/wrapper/fhc_decompressor_select.v" \
      --module fhc_decompressor --engine "$engine" --pass-engine)
  python3 - "$root/rtl/fhc_chip_top.sv" "$out/wrapper/fhc_chip_top.sv" <<'EOF'
import sys
text = open(sys.argv[1]).read()
for rtl, select in (("fhc_compressor compressor (", "fhc_compressor_select #(.ENGINE(e)) compressor ("),
                    ("fhc_decompressor #(.ENGINE(e)) decompressor (", "fhc_decompressor_select #(.ENGINE(e)) decompressor (")):
    if text.count(rtl) != 1:
        sys.exit(f"netlist: FAIL: '{rtl}' not found once in the chip top")
    text = text.replace(rtl, select)
open(sys.argv[2], "w").write(text)
EOF
  if [ "${#selected[@]}" -ne 4 ]; then
    echo "netlist $scope: FAIL: engine wrappers" >&2
    exit 1
  fi
  netlists=("${selected[@]}")
fi

# CELL LIBRARY
# The Yosys library declares DP16KD as an empty placeholder, which is dropped here so that
# the model in this folder takes its place. MULT18X18D has no model in the library.
library=$(yosys-config --datdir)/ecp5
python3 - "$library/cells_sim.v" "$out/cells_sim.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
placeholder = re.compile(r"\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule\n", re.S)
if len(placeholder.findall(text)) != 1:
    sys.exit(f"netlist: FAIL: no single DP16KD placeholder in {sys.argv[1]}")
open(sys.argv[2], "w").write(placeholder.sub("", text))
EOF
cells=("$out/cells_sim.v" "$root/tb/netlist/DP16KD.sv" "$root/tb/netlist/MULT18X18D.sv")

# SOURCES
# The netlist replaces the RTL of its blocks. The rest of the chip stays RTL.
mapfile -t rtl < <(python3 "$root/tools/chip_files.py" "$root")
if [ "$scope" = chip ]; then
  rtl=("$root/rtl/common/fhc_pkg.sv")
else
  kept=()
  for file in "${rtl[@]}"; do
    [ "$file" = "$root/rtl/fhc_chip_top.sv" ] || kept+=("$file")
  done
  rtl=("${kept[@]}" "$out/wrapper/fhc_chip_top.sv")
fi
tb="$root/tb/top"
sources=("$tb/tb_pkg.sv" "$tb/tb_mgmt_pkg.sv" "$tb/tb_link_rx.sv" "$tb/tb_lvds.sv" "$tb/tb_radio_board.sv" "$tb/tb_fh_peer.sv"
         "$tb/tb_reg_master.sv" "$tb/tb_mgmt_host.sv" "$tb/tb_mdio_phy.sv" "$tb/tb_sdram.sv" "$tb/tb_sdram_pads.sv"
         "$tb/tb_top.sv" "$root/tb/netlist/tb_dut_netlist.sv")

# VECTORS AND PLUSARGS
python3 "$root/model/make_vectors.py" --case "$case_file" --out "$out/vectors" > "$out/vectors.log"
plusargs=$(python3 - "$case_file" "$out/vectors" <<'EOF'
import json, sys
case = json.load(open(sys.argv[1]))
bench = dict(case.get("testbench", {}))
if bench.get("scenario", "normal") != "normal":
    sys.exit(f"netlist: FAIL: scenario {bench['scenario']} is not run on a netlist")
first = case.get("first_bfn", 0)
args = [f"+vectors={sys.argv[2]}"]
args += [f"+lost_bfn={(first + 2 * index) % 38400}" for index in case.get("dl_lost", [])[:1]]
args += [f"+corrupt_bfn={(first + 2 * index) % 38400}" for index in case.get("dl_corrupt", [])[:1]]
print(" ".join(args + [f"+{key}={value}" for key, value in bench.items()]))
EOF
)

# COMPILE
start=$(date +%s)
rm -rf "$out/obj"
if ! verilator --binary --timing -j 0 -O2 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    -Wno-SPECIFYIGN +define+NO_INCLUDES --top-module tb_top --Mdir "$out/obj" -I"$root/rtl/common" -I"$tb" -I"$library" \
    "${cells[@]}" "${netlists[@]}" "${rtl[@]}" "${sources[@]}" > "$out/compile.log" 2>&1; then
  tail -40 "$out/compile.log"
  echo "netlist $scope: FAIL: compile" >&2
  exit 1
fi
echo "compile: $(( $(date +%s) - start )) s"

# RUN
start=$(date +%s)
set +e
# shellcheck disable=SC2086
timeout "${TB_TIMEOUT:-3600}" "$out/obj/Vtb_top" $plusargs > "$out/run.log" 2>&1
status=$?
set -e
echo "simulation: $(( $(date +%s) - start )) s"
grep -v "^%Warning" "$out/run.log" | tail -12
passed=0
if [ "$status" -eq 0 ] && grep -q "TESTBENCH PASSED" "$out/run.log" && ! grep -q "ERROR" "$out/run.log"; then
  passed=1
fi
if [ "$plant" = --plant ]; then
  if [ "$passed" -eq 0 ] && grep -q "\] ERROR " "$out/run.log"; then
    echo "netlist $scope $name, planted fault: caught, $(grep -m1 "\] ERROR " "$out/run.log")"
    exit 0
  fi
  echo "netlist $scope $name, planted fault: FAIL: the testbench reported no error" >&2
  exit 1
fi
if [ "$passed" -ne 1 ]; then
  echo "netlist $scope $name: FAIL" >&2
  exit 1
fi
echo "netlist $scope $name: pass"
