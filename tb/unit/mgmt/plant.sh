#!/bin/sh
# Plants one fault at a time in a copy of rtl/mgmt and requires run.sh to fail on each.
# An argument limits the run to the faults whose name contains it.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/mgmt/plant"
mkdir -p "$work"
rm -f "$work/missed"

count=$(grep -c . "$root/tb/unit/mgmt/faults.txt")
number=0
while [ "$number" -lt "$count" ]; do
  rm -rf "$work/rtl" && mkdir -p "$work/rtl" && cp -r "$root/rtl/mgmt" "$root/rtl/common" "$work/rtl/"
  name=$(python3 - "$root/tb/unit/mgmt/faults.txt" "$number" "$work/rtl" <<'PY'
import sys
lines = [line for line in open(sys.argv[1]).read().splitlines() if line.strip()]
name, file, original, planted = [part.replace("\\|", "|").replace("\\n", "\n")
                                 for part in lines[int(sys.argv[2])].replace("\\|", "\0").split(" | ")]
original, planted = original.replace("\0", "|"), planted.replace("\0", "|")
path = f"{sys.argv[3]}/{file}"
text = open(path).read()
if text.count(original) != 1:
    print(f"{name} (text not found once)")
    sys.exit(1)
open(path, "w").write(text.replace(original, planted))
print(name)
PY
  )
  status=$?
  number=$((number + 1))
  case "$name" in
    *"${1:-}"*) ;;
    *) continue ;;
  esac
  if [ $status -ne 0 ]; then
    echo "FAIL planting $name"
    touch "$work/missed"
    continue
  fi
  if MGMT_RTL="$work/rtl" MGMT_BUILD="$work/unit" "$root/tb/unit/mgmt/run.sh" >"$work/last.log" 2>&1; then
    echo "FAIL $name: planted and every check passed"
    touch "$work/missed"
  else
    echo "caught $name: $(grep '^FAIL' "$work/last.log" | sed -n -e 's/^FAIL tb_mgmt: time-out in \(.*\)/\1 (time-out)/p' \
      -e '/^FAIL tb_mgmt/d' -e 's/^FAIL \([^:]*\):.*/\1/p' | sort -u | tr '\n' ',' | sed 's/,$//')"
  fi
done

[ ! -f "$work/missed" ]
