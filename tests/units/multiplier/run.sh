#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/multiplier"
mkdir -p "$build"

verilator --binary --timing --assert --timescale 1ns/100ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_multiplier --Mdir "$build/obj" -o tb_multiplier \
  "$root/rtl/dpd_tx_pkg.sv" \
  "$root/rtl/dpd_cmul.sv" \
  "$root/rtl/dpd_square_sum.sv" \
  "$root/rtl/dpd_lag_multiplier.sv" \
  "$root/tests/units/multiplier/tb_multiplier.sv" > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

"$build/obj/tb_multiplier" +seed="${SEED:-1}" > "$build/sim.log" 2>&1 || true
grep -E '^FAIL|%Error|Assertion' "$build/sim.log" || true
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
[ -n "$result" ] || result="0 passed, 1 failed"
echo "$result"
case "$result" in
  0" passed, "*) exit 1 ;;
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
