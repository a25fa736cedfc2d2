#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/tables"
rtl="$root/rtl"
mkdir -p "$build/vectors"

sources=(
  "$rtl/dpd_tx_pkg.sv"
  "$rtl/sim/fakeram7_256x32.sv"
  "$rtl/dpd_clock_gate.sv"
  "$root/tests/units/clock_gate_cell.v"
  "$rtl/dpd_cmul.sv"
  "$rtl/dpd_square_sum.sv"
  "$rtl/dpd_mag_index.sv"
  "$rtl/dpd_ingress.sv"
  "$rtl/dpd_table_ram.sv"
  "$rtl/dpd_table_port.sv"
  "$rtl/dpd_table_swap.sv"
  "$rtl/dpd_table_init.sv"
  "$rtl/dpd_table_ring.sv"
  "$rtl/dpd_predistorter.sv"
)

python3 "$here/vectors.py" generate "$build/vectors" "${SEED:-1}" || exit 1

results="$build/results.txt"
: > "$results"
for bench in tb_arith tb_tables; do
  verilator --binary --timing --timescale 1ns/100ps --assert --x-assign unique --x-initial unique -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/$bench" -o "$bench" --top-module "$bench" \
    "${sources[@]}" "$here/$bench.sv" > "$build/$bench.build.log" 2>&1 || { echo "build of $bench failed"; exit 1; }
  "$build/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" +vectors="$build/vectors" | tee "$build/$bench.log" | grep -E '^(FAIL|RESULT)'
  grep '^RESULT' "$build/$bench.log" >> "$results"
  if grep -qE 'Assertion failed|%Error' "$build/$bench.log"; then
    echo "RESULT ${bench}_assertions checks 1 errors 1" >> "$results"
  fi
done

python3 "$here/vectors.py" check "$build/vectors" | tee "$build/check.log"
grep '^CHECK' "$build/check.log" | awk '{print "RESULT", $2, "checks 1 errors", ($3 == "pass") ? 0 : 1}' >> "$results"

passed=$(awk '$1 == "RESULT" && $4 > 0 && $6 == 0' "$results" | wc -l)
failed=$(awk '$1 == "RESULT" && ($4 == 0 || $6 != 0)' "$results" | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
