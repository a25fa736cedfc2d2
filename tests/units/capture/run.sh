#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/capture"
mkdir -p "$build"

python3 "$root/tests/units/capture/vectors.py" "$build"

verilator --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_capture --Mdir "$build/obj" -o tb_capture \
  "$root/rtl/dpd_tx_pkg.sv" \
  "$root/rtl/dpd_sync.sv" \
  "$root/rtl/dpd_clock_gate.sv" \
  "$root/tests/units/clock_gate_cell.v" \
  "$root/rtl/sim/fakeram7_128x64.sv" \
  "$root/rtl/sim/fakeregfile_128x64.sv" \
  "$root/rtl/dpd_ref_ram.sv" \
  "$root/rtl/dpd_fb_ram.sv" \
  "$root/rtl/dpd_capture_port.sv" \
  "$root/rtl/dpd_ref_capture.sv" \
  "$root/rtl/dpd_fb_capture.sv" \
  "$root/rtl/dpd_capture_ring.sv" \
  "$root/rtl/dpd_capture.sv" \
  "$root/tests/units/capture/tb_capture.sv" > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

"$build/obj/tb_capture" +vectors="$build" > "$build/sim.log" 2>&1 || true
grep -v -e '^- ' -e '^\[' -e ' passed, [0-9]* failed$' "$build/sim.log" || true
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
[ -n "$result" ] || result="0 passed, 1 failed"
echo "$result"
case "$result" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
