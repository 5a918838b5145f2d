#!/bin/sh
# Link bridge and clock-crossing unit tests. Exits non-zero if any test fails or cannot run.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/link/unit"
mkdir -p "$build"
status=0
seeds=${LINK_SEEDS:-"1 2"}

# Icarus cannot elaborate the package's array constants, which the link RTL does not use,
# so the testbenches compile a copy without them.
package="$build/fhc_pkg_scalar.sv"
if ! grep -Ev 'localparam .*\[[0-9]+\] *=' "$root/rtl/common/fhc_pkg.sv" >"$package"; then
  echo "FAIL package copy"
  exit 1
fi

common="$root/rtl/common/fhc_regfile_2clk.sv $root/rtl/common/cdc/fhc_sync_2ff.sv
  $root/rtl/common/cdc/fhc_reset_sync.sv $root/rtl/common/cdc/fhc_event_sync.sv
  $root/rtl/common/cdc/fhc_async_fifo.sv $root/rtl/common/cdc/fhc_toggle_monitor.sv
  $root/rtl/common/cdc/fhc_handshake.sv"
link="$package $root/rtl/link/fhc_link_pkg.sv $root/rtl/link/fhc_link_align.sv
  $root/rtl/link/fhc_radio_rx_link.sv $root/rtl/link/fhc_radio_rx_core.sv
  $root/rtl/link/fhc_radio_rx_bridge.sv $root/rtl/link/fhc_radio_tx_core.sv
  $root/rtl/link/fhc_radio_tx_link.sv $root/rtl/link/fhc_radio_tx_bridge.sv
  $root/rtl/link/fhc_fh_rx_link.sv $root/rtl/link/fhc_fh_rx_bridge.sv
  $root/rtl/link/fhc_fh_tx_core.sv $root/rtl/link/fhc_fh_tx_link.sv
  $root/rtl/link/fhc_fh_tx_bridge.sv"

# LINT
for top in fhc_radio_rx_bridge fhc_radio_tx_bridge fhc_fh_rx_bridge fhc_fh_tx_bridge fhc_handshake; do
  log="$build/lint_$top.log"
  # shellcheck disable=SC2086
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module "$top" \
    "$root/rtl/common/fhc_pkg.sv" $common $(echo "$link" | sed "s#$package##") >"$log" 2>&1
  code=$?
  # Unused constants of the shared packages are expected in a single unit, and are the
  # only reason Verilator may exit non-zero here.
  issues=$(grep '^%' "$log" | grep -v 'UNUSEDPARAM: .*\(fhc_pkg\|fhc_link_pkg\)\.sv' \
    | grep -v '^%Error: Exiting due to')
  if [ -n "$issues" ] || { [ $code -ne 0 ] && ! grep -q '^%Warning-UNUSEDPARAM' "$log"; }; then
    echo "FAIL lint $top (see $log)"
    status=1
  else
    echo "PASS lint $top"
  fi
done

# SIMULATION
run_test() {
  name=$1
  shift
  vvp_file="$build/$name.vvp"
  rm -f "$vvp_file"
  # shellcheck disable=SC2086
  if ! iverilog -g2012 -o "$vvp_file" $common "$@" >"$build/$name.compile.log" 2>&1; then
    echo "FAIL $name (compile, see $build/$name.compile.log)"
    status=1
    return
  fi
  for seed in $seeds; do
    log="$build/$name.$seed.log"
    timeout 1200 vvp -n "$vvp_file" "+seed=$seed" >"$log" 2>&1
    if grep -q "^PASS $name" "$log" && ! grep -q "^ERROR\|^FAIL" "$log"; then
      echo "PASS $name seed $seed"
    else
      echo "FAIL $name seed $seed (see $log)"
      status=1
    fi
  done
}

run_test tb_cdc "$root/tb/unit/link/tb_cdc.sv"
# shellcheck disable=SC2086
run_test tb_radio_link $link "$root/tb/unit/link/tb_radio_link.sv"
# shellcheck disable=SC2086
run_test tb_radio_tx $link "$root/tb/unit/link/tb_radio_tx.sv"
# shellcheck disable=SC2086
run_test tb_fh_link $link "$root/tb/unit/link/tb_fh_link.sv"

exit $status
