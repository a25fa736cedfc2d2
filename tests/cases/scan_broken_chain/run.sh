#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
export BUILD=${BUILD:-build/dpd_tx}
netlist=${1:-$BUILD/6_final.v}
work=$BUILD/tests/scan_broken_chain
mkdir -p "$work"

if [ ! -f "$netlist" ]; then
  echo "no netlist $netlist"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! python3 tests/cases/scan_broken_chain/make_input.py "$netlist" "$work/broken.v"; then
  echo "0 passed, 1 failed"
  exit 1
fi
python3 scripts/scan_shift.py --work "$work/scan_shift" "$work/broken.v" > "$work/scan_shift.log" 2>&1
status=$?
cat "$work/scan_shift.log"

named=1
for chain in 3 7 11 12; do
  grep -Eq "^ +$chain +clk_core .* FAIL: " "$work/scan_shift.log" || named=0
done
if [ $status -ne 0 ] && [ $named -eq 1 ]; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the scan shift simulation did not reject chains 3, 7, 11 and 12"
echo "0 passed, 1 failed"
exit 1
