#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
work=${1:-build/lockstep/changed_output}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# Idle ring cycles send 0x01 instead of 0x00, which a ring master never reads.
perl -0pi -e "s/(end else begin\n\s*ring_out_valid <= 1'b0;\n\s*ring_out_data <= )'0;/\${1}8'h01;/" \
  "$work/rtl/dpd_ring_output.sv"
if cmp -s rtl/dpd_ring_output.sv "$work/rtl/dpd_ring_output.sv"; then
  echo "the idle ring_out_data assignment was not found in rtl/dpd_ring_output.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

scripts/lockstep.sh --rtl "$work/rtl" --out "$work/lockstep" --tests ring > "$work/lockstep.log" 2>&1
status=$?
grep -E "^LOCKSTEP MISMATCH|^lockstep (ring|PASS|FAIL)" "$work/lockstep.log"

if [ $status -ne 0 ] && grep -q "^LOCKSTEP MISMATCH ring_out_data at clk_ring cycle" "$work/lockstep.log" \
   && grep -q "^lockstep ring FAIL .*output mismatch" "$work/lockstep.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the lockstep run did not reject a changed ring_out_data"
echo "0 passed, 1 failed"
exit 1
