#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
export DESIGN=${DESIGN:-dpd_tx}
export BUILD=${BUILD:-build/$DESIGN}
work=${RXSLOT_WORK:-$BUILD/rxslot_power}
mkdir -p "$work"

# The full-load window of the workload run stands in for the receive slot, so the ratio is 100%.
RXSLOT_TEST=workload scripts/rxslot_power.sh "$@" > "$work/full_load_case.log" 2>&1
status=$?
grep -E "^(rxslot power|receive slot|full load|ratio|verdict)" "$work/full_load_case.log"

if [ $status -ne 0 ] && grep -q "^verdict: FAIL, receive-slot standard-cell power .* over the 15% limit" "$work/full_load_case.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the power script did not reject the full-load window"
echo "0 passed, 1 failed"
exit 1
