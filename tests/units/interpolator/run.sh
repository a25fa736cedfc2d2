#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/interpolator"
mkdir -p "$build"
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

python3 "$root/tests/units/interpolator/gen_vectors.py" "$build"

rtl=(
  "$root/rtl/dpd_tx_pkg.sv"
  "$root/rtl/dpd_interp_hb1.sv"
  "$root/rtl/dpd_interp_hb2.sv"
  "$root/rtl/dpd_interp_cic_stage.sv"
  "$root/rtl/dpd_interp_cic_even.sv"
  "$root/rtl/dpd_interp_cic_odd.sv"
  "$root/rtl/dpd_interpolator.sv"
)

fail() {
  tail -n 20 "$1"
  echo "0 passed, 1 failed"
  exit 1
}

verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dpd_interpolator "${rtl[@]}" \
  > "$build/lint.log" 2>&1 || fail "$build/lint.log"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_interpolator --Mdir "$build/obj" -o tb_interpolator \
  "${rtl[@]}" "$root/tests/units/interpolator/tb_interpolator.sv" \
  > "$build/verilator.log" 2>&1 || fail "$build/verilator.log"

"$build/obj/tb_interpolator" +verilator+quiet +vectors="$build" > "$build/simulation.log"
grep -v '^- ' "$build/simulation.log" > "$build/result.log"
cat "$build/result.log"

tail -n 1 "$build/result.log" | grep -q '^[0-9]* passed, 0 failed$'
