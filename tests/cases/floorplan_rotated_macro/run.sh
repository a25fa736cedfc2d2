#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
placed=${1:-build/dpd_tx/3_place.odb}
work=build/dpd_tx/tests/floorplan_rotated_macro
mkdir -p "$work"

if [ ! -f "$placed" ]; then
  echo "no placed database $placed: run make place first"
  echo "0 passed, 1 failed"
  exit 1
fi

openroad -python -exit tests/cases/floorplan_rotated_macro/make_input.py "$placed" "$work/rotated.odb" > "$work/make_input.log" 2>&1
openroad -python -exit scripts/check_floorplan.py "$work/rotated.odb" > "$work/check.log" 2>&1
status=$?
grep -E "^FAIL|floorplan check" "$work/check.log"

if [ $status -ne 0 ] && grep -q "^FAIL macros: .* is R90, only R0 or MY" "$work/check.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the check did not reject the rotated macro"
echo "0 passed, 1 failed"
exit 1
