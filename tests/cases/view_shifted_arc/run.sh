#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
export DESIGN=${DESIGN:-dpd_tx}
export BUILD=${BUILD:-build/$DESIGN}
database=${1:-$BUILD/6_final.odb}
views=${2:-views}
timing=${3:-}
work=$BUILD/tests/view_shifted_arc
rm -rf "$work"
mkdir -p "$work/views" "$work/clean" "$work/shifted"

for file in "$database" "$views/dpd_tx.lef" "$views/dpd_tx_func_SS.lib"; do
  if [ ! -f "$file" ]; then
    echo "no $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

cp "$views"/dpd_tx*.lef "$views"/dpd_tx*.lib "$work/views/"
if ! python3 tests/cases/view_shifted_arc/make_input.py "$views" "$work/views" > "$work/make_input.log"; then
  cat "$work/make_input.log"
  echo "0 passed, 1 failed"
  exit 1
fi
cat "$work/make_input.log"
model=$(sed -n 's/^shifted: bb_valid setup rise \([-0-9.]*\) to .*/\1/p' "$work/make_input.log")

# The same check on the given views and on the damaged copy, so that the shift is measured against
# whatever the given model already differs by.
scripts/view_check.sh "$database" "$views" "$work/clean" $timing > "$work/clean.log" 2>&1
if [ -z "$timing" ]; then
  timing=$work/clean/timing
fi
scripts/view_check.sh "$database" "$work/views" "$work/shifted" "$timing" > "$work/shifted.log" 2>&1
status=$?
grep -E "^FAIL (func SS: bb_valid setup rise|lef)|^view check" "$work/shifted.log"

# The given model's own difference on the arc, from its value and the design's figure, so that a
# given model inside the tolerance still sets where the shifted arc must land.
own=$(awk '$1 == "setup" && $2 == "bb_valid" && $3 == "rise" { print $5 }' "$timing/timing_func_SS.txt" 2>/dev/null)
before=$(awk -v m="$model" -v o="$own" 'BEGIN { if (m != "" && o != "" && o != "none") printf "%.3f", m - o }')
after=$(sed -n 's/^FAIL func SS: bb_valid setup rise: .* off by \([-+0-9.]*\)$/\1/p' "$work/shifted.log")
echo "bb_valid setup rise at SS: off by ${before:-none} ps in the given model, ${after:-none} ps shifted"
if [ $status -ne 0 ] && [ -n "$before" ] && [ -n "$after" ] \
    && awk -v a="$before" -v b="$after" 'BEGIN { exit !(b - a > 49.95 && b - a < 50.05) }' \
    && ! grep -q "^FAIL lef: ser_data\[3\]" "$work/clean.log" && grep -q "^FAIL lef: ser_data\[3\] shapes" "$work/shifted.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the view check did not reject the shifted arc and the moved pin"
echo "0 passed, 1 failed"
exit 1
