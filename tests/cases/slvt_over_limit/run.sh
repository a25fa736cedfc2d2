#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
export BUILD=${BUILD:-build/dpd_tx}
placed=${1:-$BUILD/3_place.odb}
work=$BUILD/tests/slvt_over_limit
mkdir -p "$work"

if [ ! -f "$placed" ]; then
  echo "no placed database $placed: run make place first"
  echo "0 passed, 1 failed"
  exit 1
fi

openroad -python -exit tests/cases/slvt_over_limit/make_input.py "$placed" "$work/slvt.odb" > "$work/make_input.log" 2>&1
grep "^swapped" "$work/make_input.log"
openroad -python -exit scripts/area_report.py "$work/slvt.odb" > "$work/report.log" 2>&1
status=$?
grep -E "^FAIL|^figure slvt_share_pct|area report" "$work/report.log"

if [ $status -ne 0 ] && grep -q "^FAIL slvt: .* of standard cells, limit 35%" "$work/report.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the area report did not reject the SLVT share"
echo "0 passed, 1 failed"
exit 1
