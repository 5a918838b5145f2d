#!/bin/sh
# Plants one fault at a time in a copy of rtl/core and requires run.sh to fail on each.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/core/plant"
mkdir -p "$work"
rm -f "$work/missed"

python3 - "$root/tb/unit/core/faults.txt" <<'PY' >"$work/list"
import sys
for number, line in enumerate(open(sys.argv[1])):
    if line.strip():
        print(number)
PY

for number in $(cat "$work/list"); do
  rm -rf "$work/rtl" && mkdir -p "$work/rtl" && cp "$root"/rtl/core/*.sv "$work/rtl/"
  name=$(python3 - "$root/tb/unit/core/faults.txt" "$number" "$work/rtl" <<'PY'
import sys
name, file, original, planted = open(sys.argv[1]).read().splitlines()[int(sys.argv[2])].split(" | ")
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
    continue
  fi
  if CORE_RTL="$work/rtl" CORE_BUILD="$work/unit" "$root/tb/unit/core/run.sh" >"$work/last.log" 2>&1; then
    echo "FAIL $name: planted and every test passed"
    touch "$work/missed"
  else
    echo "caught $name: $(grep -c '^FAIL' "$work/last.log") failing test(s)"
  fi
done

[ ! -f "$work/missed" ]
