#!/usr/bin/env bash
# Place and route of the synthesized FPGA top on the LFE5U-85F-8 CABGA756.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
top=${TOP:-fhc_fpga_top}
synth=${SYNTH:-$root/build/synth}
seed=${SEED:-$(cat "$root/flow/seed")}
out=${OUT:-$root/build/pnr/seed$seed}
lpf=${LPF:-$root/constraints/fhc_top.lpf}
mkdir -p "$out"

for file in "$synth/$top.json" "$lpf"; do
  [ -f "$file" ] || { echo "pnr: FAIL: missing $file" >&2; exit 1; }
done

# nextpnr aborts when asked for a bitstream config after packing only.
mode=(--textcfg "$out/$top.config" --write "$out/routed.json")
if [ "${1:-}" = "--pack-only" ]; then
  mode=(--pack-only)
fi

# PLACE AND ROUTE
# flow/floorplan.py is left out by default: at 93 % of the logic cells its edge regions
# leave the strict legaliser without a legal site for some bridge cells, so placement
# stalls. FLOORPLAN=flow/floorplan.py puts it back.
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$synth/$top.json" --lpf "$lpf" \
  --placer "${PLACER:-static}" --seed "$seed" \
  ${FLOORPLAN:+--pre-place $FLOORPLAN} \
  --report "$out/report.json" --detailed-timing-report \
  ${PNR_EXTRA:-} "${mode[@]}" \
  -l "$out/nextpnr.log"

if [ "${mode[0]}" = --pack-only ]; then
  grep -E "Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW|TRELLIS_IO|EHXPLLL)" "$out/nextpnr.log" || true
  echo "pnr: pack-only done"
  exit 0
fi

# BITSTREAM
ecppack --compress "$out/$top.config" "$out/$top.bit"
status=0
python3 "$root/flow/timing_report.py" "$out/report.json" "$out/nextpnr.log" | tee "$out/timing.txt" || status=1
python3 "$root/flow/crossing_check.py" "$out/report.json" | tee "$out/crossings.txt" || status=1
exit $status
