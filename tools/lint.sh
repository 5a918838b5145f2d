#!/usr/bin/env bash
# Verilator lint of the whole chip tree.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
mapfile -t files < <(python3 "$root/tools/chip_files.py" "$root")
out="$root/build/lint"
mkdir -p "$out"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module fhc_chip_top \
  -I"$root/rtl/common" "$root/tools/lint_waivers.vlt" "${files[@]}" 2>&1 | tee "$out/lint.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  echo "lint: FAIL" >&2
  exit "$status"
fi
echo "lint: clean, ${#files[@]} files"
