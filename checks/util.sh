#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
part_def=${1:-}
top_def=${2:-}
part_lef=${3:-}
package=${4:-}

failed=0
for input in "$part_def" "$top_def" "$part_lef" "$package"; do
  if [ -z "$input" ] || [ ! -f "$input" ]; then
    echo "FAIL missing input: ${input:-a layout without a routed DEF}"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "UTIL FAIL"
  exit 1
fi

# The floorplan check gives the utilization of the partition (outline) and the
# channels between the partitions (macros), with the product's counts of
# partitions and SRAMs from its package.
run() {
  local level=$1 group=$2 def=$3
  local out
  out=$(python3 "$root/flow/check_floorplan.py" --level "$level" --only "$group" --def "$def" \
    --config "$root/flow/$level/config.mk" --part-lef "$part_lef" --package "$package" 2>&1)
  local status=$?
  echo "$out" | sed -n -e 's/^ *outline: /INFO atr_part: /p' -e 's/^ *macros: /INFO atr_top: /p' -e '/^FAIL /p'
  if ! echo "$out" | grep -q "^$level: [0-9]* failed$"; then
    echo "FAIL $level: the floorplan check gave no verdict"
    echo "$out" | tail -3
    return 1
  fi
  return $status
}

echo "INFO atr_part: $part_def"
run atr_part outline "$part_def" || failed=1
echo "INFO atr_top: $top_def"
run atr_top macros "$top_def" || failed=1
echo "UTIL $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
exit $failed
