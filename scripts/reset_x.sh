#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "reset-x FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/resetx
limit=300

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd) || fail "no RTL folder $2"; shift 2 ;;
    --out) out=$(mkdir -p "$2" && cd "$2" && pwd) || fail "cannot make $2"; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--out DIR] [--timeout SECONDS]"; exit 2 ;;
  esac
done

# INPUTS
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=$root/tests/resetx/dpd_reset_x_tb.sv

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$cell_models" "$bench" "$rtl/dpd_tx_pkg.sv" "$rtl/dpd_tx.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
macro_models=("$rtl"/sim/*.sv)
[ -f "${macro_models[0]}" ] || fail "no macro models in $rtl/sim"

mkdir -p "$out"
rm -f "$out/dpd_reset_x.vvp" "$out/compile.log" "$out/sim.log"

sources=("$rtl/dpd_tx_pkg.sv" "$bench")
for file in "$rtl"/dpd_*.sv; do
  case $(basename "$file") in
    dpd_tx_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=("${macro_models[@]}")

# COMPILE
# Concurrent assertions are left out, since Icarus has no support for them.
start=$SECONDS
iverilog -g2012 -gsupported-assertions -s dpd_reset_x_tb -o "$out/dpd_reset_x.vvp" \
  -l "$cell_models" "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v -e "sorry: constant selects" -e "sorry: ifnone" "$out/compile.log" | head -30
  fail "compile failed, see $out/compile.log"
fi
echo "reset-x compiled ${#sources[@]} files in $((SECONDS - start)) s, $(grep -c sorry "$out/compile.log") Icarus sorry notes in $out/compile.log"

# SIMULATE
start=$SECONDS
timeout "$limit" vvp -n "$out/dpd_reset_x.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E "^(reset-x|check) " "$out/sim.log"
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -ne 0 ] && fail "vvp exited with $status, see $out/sim.log"
echo "reset-x simulated in $((SECONDS - start)) s"

# VERDICT
grep -q "^reset-x bench time-out" "$out/sim.log" && fail "the bench timed out in simulation"
grep -q "^reset-x bench done: .*, 0 short pulses$" "$out/sim.log" || fail "the bench did not finish with every reset pulse long enough"

missing=()
for sequence in full core obs ring; do
  for port in bb_ready ser_data ring_out_valid ring_out_data; do
    count=$(grep -c -E "^check $sequence +$port " "$out/sim.log")
    [ "$count" -eq 1 ] || missing+=("$port in $sequence")
  done
done
[ ${#missing[@]} -eq 0 ] || fail "no single check line for ${missing[*]}"

failed=$(awk '$1 == "check" && $5 == "FAIL" { print $3 " (" $2 ")" }' "$out/sim.log" | paste -sd, - | sed 's/,/, /g')
[ -z "$failed" ] || fail "$failed"
echo "reset-x PASS: 16 output checks in 4 reset sequences, no output unknown"
