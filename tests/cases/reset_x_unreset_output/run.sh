#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
work=build/resetx/unreset_output
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# Take ready_q, the register behind bb_ready, out of the ingress reset.
sed -i "/^ *ready_q <= 1'b0;$/d" "$work/rtl/dpd_ingress.sv"
if cmp -s rtl/dpd_ingress.sv "$work/rtl/dpd_ingress.sv"; then
  echo "the ready_q reset was not found in rtl/dpd_ingress.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

scripts/reset_x.sh --rtl "$work/rtl" --out "$work" > "$work/reset_x.log" 2>&1
status=$?
grep -E "^check .* bb_ready |^reset-x (PASS|FAIL)" "$work/reset_x.log"

if [ $status -ne 0 ] && grep -q "^reset-x FAIL: .*bb_ready" "$work/reset_x.log" \
   && grep -qE "^check .* bb_ready .* FAIL " "$work/reset_x.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the reset check did not reject bb_ready without its reset"
echo "0 passed, 1 failed"
exit 1
