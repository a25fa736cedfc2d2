#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
export DESIGN=${DESIGN:-dpd_tx}
export BUILD=${BUILD:-build/$DESIGN}
work=$BUILD/tests/hold_buffers_missing_database
mkdir -p "$work"
rm -f "$work/missing.odb"

openroad -python -exit scripts/hold_buffers.py "$work/missing.odb" > "$work/report.log" 2>&1
status=$?
grep "hold buffers" "$work/report.log"

if [ $status -ne 0 ] && grep -q "hold buffers: no database $work/missing.odb" "$work/report.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the hold buffer count ran without its database"
echo "0 passed, 1 failed"
exit 1
