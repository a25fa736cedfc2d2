#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/adaptation"
mkdir -p "$build"

python3 "$root/tests/units/adaptation/vectors.py" "$build/vectors"

sources="$root/rtl/dpd_tx_pkg.sv $root/rtl/dpd_clock_gate.sv $root/tests/units/clock_gate_cell.v $root/rtl/dpd_cmul.sv $root/rtl/dpd_square_sum.sv $root/rtl/dpd_mag_index.sv \
  $root/rtl/dpd_lag_magnitude.sv $root/rtl/dpd_lag_multiplier.sv $root/rtl/dpd_lag_search.sv \
  $root/rtl/dpd_adapt_lane.sv $root/rtl/dpd_energy_unit.sv $root/rtl/dpd_shadow_rmw.sv \
  $root/rtl/dpd_pass_sequencer.sv $root/rtl/dpd_adaptation.sv $root/tests/units/adaptation/tb_adaptation.sv"

passed=0
failed=0
for lanes in 1 2 3; do
  obj="$build/obj_lanes$lanes"
  if verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -GLANES=$lanes --top-module tb_adaptation --Mdir "$obj" -o tb_adaptation $sources \
      > "$build/verilator_lanes$lanes.log" 2>&1; then
    "$obj/tb_adaptation" +vectors="$build/vectors" > "$build/sim_lanes$lanes.log" 2>&1 || true
    grep -E '^(FAIL|FIGURE)|wrong|expected' "$build/sim_lanes$lanes.log" || true
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim_lanes$lanes.log" | tail -1)
  else
    tail -20 "$build/verilator_lanes$lanes.log"
    result="0 passed, 1 failed"
  fi
  case "$result" in
    *" passed, "*" failed") ;;
    *) tail -5 "$build/sim_lanes$lanes.log"; result="0 passed, 1 failed" ;;
  esac
  echo "lanes $lanes: $result"
  passed=$((passed + ${result%% passed*}))
  rest=${result#*passed, }
  failed=$((failed + ${rest%% failed*}))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
