#!/usr/bin/env bash
set -u

out=${1:-}
shift || true
threads=${ANTENNA_THREADS:-4}
time_limit=${ANTENNA_TIME_LIMIT:-120m}
deck=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

if [ -z "$out" ] || [ $# -eq 0 ]; then
  echo "FAIL missing input: an output folder and at least one GDS:TOPCELL"
  echo "ANTENNA FAIL"
  exit 1
fi

failed=0
for layout in "$@"; do
  gds=${layout%%:*}
  if [ ! -f "$gds" ]; then
    echo "FAIL missing input: $gds"
    failed=1
  fi
done
if ! command -v klayout >/dev/null 2>&1; then
  echo "FAIL missing tool: klayout"
  failed=1
fi
if [ ! -f "$deck" ]; then
  echo "FAIL missing input: $deck"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "ANTENNA FAIL"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"

# STRICT DECK
# The kit's deck calls a net protected when a contacted diffusion joins it on
# any layer, so a driver that only a higher metal reaches also excuses the
# lower layers' ratios. This copy takes the diode at each layer's step, with
# the connections made so far, and judges every other net by the limits
# without a diode. It is written from the installed deck at each run.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(dirname "$deck")'|" \
  "$deck" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
  "script_dir = '$(dirname "$deck")'"; do
  if ! grep -qF "$edit" "$out/strict.drc"; then
    echo "FAIL the kit's antenna deck did not take the edit: $edit"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "ANTENNA FAIL"
  exit 1
fi

# RUNS
# Each layout runs in the background with its own thread count.
names=()
for layout in "$@"; do
  gds=$(cd "$(dirname "${layout%%:*}")" && pwd)/$(basename "${layout%%:*}")
  cell=${layout#*:}
  name=$(basename "$gds" .gds)
  names+=("$name")
  echo "INFO $name: $gds, cell $cell"
  (
    timeout "$time_limit" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$cell" \
      -rd report="$out/$name.lyrdb" -rd threads="$threads" > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
  ) &
done
wait

# VERDICT
for name in "${names[@]}"; do
  status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
  if [ "$status" != 0 ]; then
    echo "FAIL $name: the deck ended with status $status (log $out/$name.log)"
    failed=1
    continue
  fi
  if ! grep -q "Executing Ant.f_TopVia2" "$out/$name.log"; then
    echo "FAIL $name: the log does not reach the last rule"
    failed=1
    continue
  fi
  python3 - "$out/$name.lyrdb" "$name" <<'EOF' || failed=1
import sys
import xml.etree.ElementTree as tree
from collections import Counter

report, name = sys.argv[1:3]
try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    print(f"FAIL {name}: report not read ({error})")
    sys.exit(1)
if root.find("categories") is None or root.find("items") is None:
    print(f"FAIL {name}: report has no categories or items section")
    sys.exit(1)
counts = Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
for rule, count in sorted(counts.items()):
    print(f"FAIL {name}: {rule} {count}")
total = sum(counts.values())
print(f"INFO {name}: {total} violations")
sys.exit(1 if total else 0)
EOF
done

echo "ANTENNA $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
exit $failed
