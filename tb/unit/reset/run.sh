#!/bin/sh
# Four-state reset run of the chip top in Icarus. Exits non-zero if any run fails or cannot run.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${RESET_BUILD:-$root/build/reset}"
cycles="${RESET_CYCLES:-4000}"
tree="${RESET_ROOT:-$root}"
mkdir -p "$build"
cd "$root"

# Icarus 12 cannot compile the CRC functions, so an older iverilog on PATH fails here.
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "FAIL tb_reset_x: needs Icarus Verilog 13 or later, found '${version:-none}' ($(command -v iverilog))"
  exit 1
fi

# Icarus warns about constant selects in always_comb sensitivity, which is harmless.
if ! iverilog -g2012 -DFHC_SRAM_FILL -o "$build/tb_reset_x.vvp" -s tb_reset_x \
    $(python3 tools/chip_files.py "$tree") tb/unit/reset/tb_reset_x.sv >"$build/compile.log" 2>&1; then
  grep -i "error" "$build/compile.log" | head -5
  echo "FAIL tb_reset_x (compile, see $build/compile.log)"
  exit 1
fi

# UNKNOWN SRAM, ZERO FILL, ONE FILL
status=0
for fill in x 0 1; do
  plusargs="+cycles=$cycles +trace=$build/trace_$fill.txt"
  [ "$fill" = x ] || plusargs="$plusargs +sram_fill=$fill"
  log="$build/run_$fill.log"
  timeout 900 vvp -n "$build/tb_reset_x.vvp" $plusargs >"$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q "^PASS tb_reset_x" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "PASS tb_reset_x sram $fill: $(grep '^PASS' "$log")"
  else
    grep "^FAIL\|^unknown" "$log" | head -20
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
