#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/modulator
mkdir -p "$build"

# VECTORS
if ! python3 tests/units/modulator/gen_vectors.py; then
  echo "0 passed, 1 failed"
  exit 1
fi

# BUILD
sources="rtl/dpd_tx_pkg.sv rtl/dpd_mod_loop.sv rtl/dpd_submodulator.sv rtl/dpd_mod_output.sv rtl/dpd_modulator.sv"
if ! verilator --binary --timing -j 2 -Wall -Wno-UNUSEDPARAM \
    --top-module tb_modulator -Mdir "$build/obj" \
    $sources tests/units/modulator/tb_modulator.sv > "$build/verilator.log" 2>&1; then
  tail -20 "$build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
"$build/obj/Vtb_modulator" +vectors="$build/vectors.txt" > "$build/run.log" 2>&1
awk 'NR == FNR { name[FNR - 1] = $0; next }
     /^case [0-9]+/ { index_text = $2; colon = sub(/:$/, "", index_text); $2 = name[index_text] (colon ? ":" : ""); print }' \
  "$build/cases.txt" "$build/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
echo "${summary:-0 passed, 1 failed}"
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
