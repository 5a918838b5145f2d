#!/usr/bin/env bash
# Full build outside CI: synthesis, place and route on the given seeds, timing, bitstream.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
seeds=${SEEDS:-$(cat "$root/flow/seed")}
start=$(date +%s)

full=${FULL:-$root/build/full}
mkdir -p "$full"
# Record which commit the results come from; a dirty tree is marked as such.
git -C "$root" describe --always --dirty --abbrev=7 > "$full/commit.txt" 2>/dev/null || echo unknown > "$full/commit.txt"
echo "full: commit $(cat "$full/commit.txt"), seeds $seeds, PNR_EXTRA=${PNR_EXTRA:-}"
OUT=$full/synth "$root/flow/synth.sh"

# One nextpnr per seed, side by side, because each uses one core.
pids=()
for seed in $seeds; do
  SEED=$seed SYNTH=$full/synth OUT=$full/pnr/seed$seed "$root/flow/pnr.sh" > "$full/pnr_seed$seed.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

for seed in $seeds; do
  out="$full/pnr/seed$seed"
  echo "== seed $seed"
  tail -n 15 "$full/pnr_seed$seed.log"
  if [ -f "$out/routed.json" ]; then
    python3 "$root/flow/placement_png.py" "$out/routed.json" "$out/placement.png"
  fi
done
echo "full: $(( $(date +%s) - start )) s"
exit $status
