#!/bin/bash
# The scan-shift power estimate is given a SPEF that does not exist, and must fail rather than
# fall back to wire estimates.
set -u
cd "$(dirname "$0")/../../.."
export DESIGN=${DESIGN:-dpd_tx}
export BUILD=${BUILD:-build/$DESIGN}
database=${1:-$BUILD/6_final.odb}
mkdir -p "$BUILD/shift_power"
log=$BUILD/shift_power/missing_spef_case.log

DATABASE=$database SPEF=$BUILD/shift_power/missing.spef openroad -no_init -exit scripts/shift_power.tcl > "$log" 2>&1
status=$?
grep "^shift power:" "$log"

if [ $status -ne 0 ] && grep -q "^shift power: FAIL, no file for SPEF" "$log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the shift power estimate did not reject a missing SPEF"
echo "0 passed, 1 failed"
exit 1
