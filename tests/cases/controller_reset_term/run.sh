#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
work=${1:-build/controller_reset/reset_term}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# Take the reset term out of the enable of the pass result gate.
sed -i 's/(!rst_n || pass_finish)/(pass_finish)/' "$work/rtl/dpd_adapt_control.sv"
if cmp -s rtl/dpd_adapt_control.sv "$work/rtl/dpd_adapt_control.sv"; then
  echo "the reset term of u_gate_pass was not found in rtl/dpd_adapt_control.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

tests/units/controller_reset/run.sh --rtl "$work/rtl" --out "$work/out" > "$work/run.log" 2>&1
status=$?
grep -E "^seed [0-9]+: [0-9]+ passed" "$work/run.log"

if [ $status -ne 0 ] && grep -q "PASS_ERROR reads 0x[0-9a-f]*[1-9a-f][0-9a-f]*, reset value 0x00000000" "$work/run.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the reset test did not reject a pass result that kept its value through the reset"
echo "0 passed, 1 failed"
exit 1
