#!/bin/sh
# Management unit testbench in Icarus. Exits non-zero if the run fails or cannot run.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl="${MGMT_RTL:-$root/rtl}"
build="${MGMT_BUILD:-$root/build/mgmt/unit}"
mkdir -p "$build"

sources="$rtl/mgmt/fhc_mgmt_pkg.sv $rtl/common/cdc/fhc_sync_2ff.sv $rtl/common/cdc/fhc_reset_sync.sv
  $rtl/common/cdc/fhc_toggle_monitor.sv $rtl/common/fhc_sram_2clk.sv $rtl/mgmt/fhc_mac_rx.sv
  $rtl/mgmt/fhc_mac_tx.sv $rtl/mgmt/fhc_mgmt_engine.sv $rtl/mgmt/fhc_mdio_master.sv
  $rtl/mgmt/fhc_mgmt_regs.sv $rtl/mgmt/fhc_mgmt.sv"

# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$build/tb_mgmt.vvp" -s tb_mgmt $sources "$root/tb/unit/mgmt/tb_mgmt.sv" \
    >"$build/compile.log" 2>&1; then
  head -20 "$build/compile.log"
  echo "FAIL tb_mgmt (compile, see $build/compile.log)"
  exit 1
fi

log="$build/run.log"
timeout 1200 vvp -n "$build/tb_mgmt.vvp" >"$log" 2>&1
grep "^ok\|^FAIL" "$log"
if grep -q "^PASS tb_mgmt" "$log" && ! grep -q "^FAIL" "$log"; then
  echo "PASS tb_mgmt"
  exit 0
fi
echo "FAIL tb_mgmt (see $log)"
exit 1
