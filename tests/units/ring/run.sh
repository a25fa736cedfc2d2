#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/ring"
mkdir -p "$build"

python3 "$root/tests/units/ring/vectors.py" "$build/steps.txt"

verilator --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_ring_node --Mdir "$build/obj" -o tb_ring_node \
  "$root/rtl/dpd_tx_pkg.sv" \
  "$root/rtl/dpd_sync.sv" \
  "$root/rtl/dpd_ring_parser.sv" \
  "$root/rtl/dpd_ring_crossing.sv" \
  "$root/rtl/dpd_ring_output.sv" \
  "$root/rtl/dpd_ring_node.sv" \
  "$root/tests/units/ring/tb_ring_node.sv" > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

"$build/obj/tb_ring_node" +steps="$build/steps.txt" > "$build/sim.log" 2>&1 || true
grep -v -e '^- ' -e '^\[' -e ' passed, [0-9]* failed$' "$build/sim.log" || true
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
[ -n "$result" ] || result="0 passed, 1 failed"
echo "$result"
case "$result" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
