#!/bin/sh
# Plants one fault at a time in a copy of the chip RTL and requires run.sh to fail on each.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/reset/plant"
mkdir -p "$work"
rm -f "$work/missed"

count=$(grep -c . "$root/tb/unit/reset/faults.txt")
number=0
while [ "$number" -lt "$count" ]; do
  rm -rf "$work/tree" && mkdir -p "$work/tree" && cp -r "$root/rtl" "$work/tree/"
  name=$(python3 - "$root/tb/unit/reset/faults.txt" "$number" "$work/tree/rtl" <<'PY'
import sys
lines = [line for line in open(sys.argv[1]).read().splitlines() if line.strip()]
name, file, original, planted = lines[int(sys.argv[2])].split(" | ")
path = f"{sys.argv[3]}/{file}"
text = open(path).read()
if text.count(original) != 1:
    print(f"{name} (text not found once)")
    sys.exit(1)
open(path, "w").write(text.replace(original, planted))
print(name)
PY
  )
  if [ $? -ne 0 ]; then
    echo "FAIL planting $name"
    touch "$work/missed"
  elif RESET_ROOT="$work/tree" RESET_BUILD="$work/run" "$root/tb/unit/reset/run.sh" >"$work/last_$number.log" 2>&1; then
    echo "FAIL $name: planted and the reset run passed"
    touch "$work/missed"
  else
    echo "caught $name: $(grep '^FAIL tb_reset_x' "$work/last_$number.log" | tr '\n' ' ')"
  fi
  number=$((number + 1))
done

[ ! -f "$work/missed" ]
