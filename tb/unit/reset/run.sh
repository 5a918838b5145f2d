#!/bin/sh
# Four-state reset run of the chip top in Icarus. Exits non-zero if any run fails or cannot run.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${RESET_BUILD:-$root/build/reset}"
cycles="${RESET_CYCLES:-4000}"
tree="${RESET_ROOT:-$root}"
case_file="${RESET_CASE:-$root/tests/cases/reset/traffic.json}"
mkdir -p "$build"
cd "$root"

# Icarus 12 cannot compile the CRC functions, so an older iverilog on PATH fails here.
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "FAIL tb_reset_x: needs Icarus Verilog 13 or later, found '${version:-none}' ($(command -v iverilog))"
  exit 1
fi

# VECTORS
if ! python3 model/make_vectors.py --case "$case_file" --out "$build/vectors" >"$build/vectors.log" 2>&1; then
  tail -5 "$build/vectors.log"
  echo "FAIL tb_reset_x (vectors, see $build/vectors.log)"
  exit 1
fi
traffic=$(python3 -c 'import json, sys
print(" ".join(f"+{k}={v}" for k, v in json.load(open(sys.argv[1])).get("testbench", {}).items() if k != "scenario"))' "$case_file")

# Icarus warns about constant selects in always_comb sensitivity, which is harmless.
bench="tb/top/tb_pkg.sv tb/top/tb_link_rx.sv tb/top/tb_radio_board.sv tb/top/tb_fh_peer.sv tb/top/tb_reg_master.sv"
if ! iverilog -g2012 -DFHC_SRAM_FILL -o "$build/tb_reset_x.vvp" -s tb_reset_x \
    $(python3 tools/chip_files.py "$tree") $bench tb/unit/reset/tb_reset_x.sv >"$build/compile.log" 2>&1; then
  grep -i "error" "$build/compile.log" | head -5
  echo "FAIL tb_reset_x (compile, see $build/compile.log)"
  exit 1
fi

# UNKNOWN SRAM, ZERO FILL, ONE FILL
# The three runs go side by side.
rm -f "$build"/trace_*.txt "$build"/exit_*
for fill in x 0 1; do
  plusargs="+cycles=$cycles +trace=$build/trace_$fill.txt +vectors=$build/vectors $traffic"
  [ "$fill" = x ] || plusargs="$plusargs +sram_fill=$fill"
  (timeout 1200 vvp -n "$build/tb_reset_x.vvp" $plusargs >"$build/run_$fill.log" 2>&1; echo $? >"$build/exit_$fill") &
done
wait

status=0
for fill in x 0 1; do
  log="$build/run_$fill.log"
  code=$(cat "$build/exit_$fill")
  if [ "$code" -eq 0 ] && grep -q "^PASS tb_reset_x" "$log" && ! grep -q "^FAIL\|ERROR" "$log"; then
    echo "PASS tb_reset_x sram $fill: $(grep '^PASS' "$log")"
  else
    grep "^FAIL\|^unknown\|ERROR" "$log" | head -20
    echo "FAIL tb_reset_x sram $fill (exit $code, see $log)"
    status=1
  fi
done

# POWER-UP CONTENTS
if [ ! -s "$build/trace_0.txt" ] || [ ! -s "$build/trace_1.txt" ]; then
  echo "FAIL tb_reset_x sram fill (no trace)"
  status=1
elif ! cmp -s "$build/trace_0.txt" "$build/trace_1.txt"; then
  diff "$build/trace_0.txt" "$build/trace_1.txt" | head -10
  echo "FAIL tb_reset_x sram fill: SRAM power-up contents reach a checked signal"
  status=1
else
  echo "PASS tb_reset_x sram fill: $(wc -l <"$build/trace_0.txt") trace lines equal"
fi

exit $status
