#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
build=$root/build/controller_reset
seeds="11 23 37 41 59 67"

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --out) build=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--out DIR] [--seeds 'N ...']"; exit 2 ;;
  esac
done
mkdir -p "$build"

# Registers start from random values only with --x-initial unique and +verilator+rand+reset+2.
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module tb_controller_reset --Mdir "$build/obj" -o tb_controller_reset \
  "$rtl/dpd_tx_pkg.sv" "$rtl/dpd_sync.sv" "$rtl/dpd_clock_gate.sv" "$root/tests/units/clock_gate_cell.v" \
  "$rtl/dpd_leg_enable.sv" "$rtl/dpd_reset_sync.sv" "$rtl/dpd_slot_sequencer.sv" "$rtl/dpd_adapt_control.sv" \
  "$rtl/dpd_capture_request.sv" "$rtl/dpd_regfile.sv" "$rtl/dpd_ring_core_port.sv" "$rtl/dpd_controller.sv" \
  "$root/tests/units/controller_reset/tb_controller_reset.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

# SEEDS
passed=0
failed=0
for seed in $seeds; do
  log=$build/seed_$seed.log
  "$build/obj/tb_controller_reset" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  [ -n "$result" ] || result="0 passed, 1 failed"
  grep '^FAIL' "$log" | head -5 | sed "s/^/seed $seed: /"
  echo "seed $seed: $result"
  passed=$((passed + ${result%% passed*}))
  seed_failed=${result#*passed, }
  failed=$((failed + ${seed_failed%% failed}))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
