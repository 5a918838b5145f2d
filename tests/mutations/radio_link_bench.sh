#!/bin/sh
# The radio link bench of tb/unit/link/run.sh on its own, with one seed: radio TX bridge
# into radio RX bridge, every BF compared beat for beat, with faults and an overflow.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/mutants/radio_link"
mkdir -p "$build"

# Icarus cannot elaborate the package's array constants, as in tb/unit/link/run.sh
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
  $root/rtl/link/fhc_radio_tx_link.sv $root/rtl/link/fhc_radio_tx_bridge.sv"

# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$build/tb_radio_link.vvp" $common $link "$root/tb/unit/link/tb_radio_link.sv" \
    >"$build/compile.log" 2>&1; then
  echo "FAIL tb_radio_link (compile, see $build/compile.log)"
  exit 1
fi
timeout 1200 vvp -n "$build/tb_radio_link.vvp" +seed=1 >"$build/run.log" 2>&1
if grep -q "^PASS tb_radio_link" "$build/run.log" && ! grep -q "^ERROR\|^FAIL" "$build/run.log"; then
  echo "PASS tb_radio_link seed 1"
else
  grep "^ERROR\|^FAIL" "$build/run.log" | head -3
  echo "FAIL tb_radio_link seed 1 (see $build/run.log)"
  exit 1
fi
