#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "lockstep FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
reference=${LOCKSTEP_REFERENCE:-f031ea6}
rtl=$root/rtl
out=$root/build/lockstep
only=""
limit=900

while [ $# -gt 0 ]; do
  case $1 in
    --reference) reference=$2; shift 2 ;;
    --rtl) rtl=$(cd "$2" && pwd) || fail "no RTL folder $2"; shift 2 ;;
    --out) out=$(mkdir -p "$2" && cd "$2" && pwd) || fail "cannot make $2"; shift 2 ;;
    --tests) only=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "usage: $0 [--reference COMMIT] [--rtl DIR] [--out DIR] [--tests 'NAME ...'] [--timeout SECONDS]"; exit 2 ;;
  esac
done

# INPUTS
for tool in git tar verilator make g++ python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
git -C "$root" rev-parse --verify --quiet "$reference^{commit}" > /dev/null || fail "no commit $reference"

wrapper=$root/scripts/lockstep_top.sv
gate_model=$root/tests/units/clock_gate_cell.v
for file in "$root/design.json" "$wrapper" "$gate_model" "$rtl/dpd_tx_pkg.sv" "$rtl/dpd_tx.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -f "$(ls "$rtl"/sim/*.sv 2> /dev/null | head -1)" ] || fail "no macro models in $rtl/sim"

mkdir -p "$out"
bench_list=$out/bench.txt
python3 - "$root/design.json" > "$bench_list" <<'EOF' || fail "cannot read the bench from design.json"
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(" ".join(bench["files"]))
print(" ".join(bench["plusargs"]))
print(" ".join(bench["data"]))
print(design["clocks"][0]["period_ns"])
EOF
bench_top=$(sed -n 1p "$bench_list")
read -r -a bench_files <<< "$(sed -n 2p "$bench_list")"
read -r -a plusargs <<< "$(sed -n 3p "$bench_list")"
read -r -a data_folders <<< "$(sed -n 4p "$bench_list")"
period_ns=$(sed -n 5p "$bench_list")

[ ${#plusargs[@]} -gt 0 ] || fail "design.json lists no bench runs"
for file in "${bench_files[@]}"; do
  [ -f "$root/$file" ] || fail "missing bench file $file"
done
for folder in "${data_folders[@]}"; do
  [ -d "$root/$folder" ] || fail "missing bench data $folder"
done

tests=()
for plusarg in "${plusargs[@]}"; do
  name=${plusarg#+test=}
  if [ -z "$only" ] || [[ " $only " == *" $name "* ]]; then
    tests+=("$name")
  fi
done
[ ${#tests[@]} -gt 0 ] || fail "none of '$only' is a bench run"

# REFERENCE COPY
# Every module and package of the reference takes the suffix _reference, so that both designs
# build into one simulation.
rm -rf "$out/reference" "$out/design" "$out/obj"
mkdir -p "$out/reference" "$out/design/sim"
git -C "$root" archive "$reference" rtl | tar -x -C "$out/reference" || fail "cannot extract rtl/ of $reference"
reference_files=("$out/reference/rtl"/*.sv "$out/reference/rtl/sim"/*.sv)
[ -f "$out/reference/rtl/dpd_tx.sv" ] || fail "$reference has no rtl/dpd_tx.sv"

names=$(sed -n -E 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' "${reference_files[@]}" | sort -u)
rename=$out/reference/rename.sed
: > "$rename"
for name in $names; do
  echo "s/\\b$name\\b/${name}_reference/g" >> "$rename"
done
sed -i -f "$rename" "${reference_files[@]}"
grep -q '^module dpd_tx_reference\b' "$out/reference/rtl/dpd_tx.sv" || fail "the reference top was not renamed"
echo "lockstep reference $reference: $(wc -l < "$rename") modules and packages renamed"

# DESIGN COPY
cp "$rtl"/*.sv "$out/design/"
cp "$rtl"/sim/*.sv "$out/design/sim/"
sed -i -E 's/^module dpd_tx\b/module dpd_tx_design/' "$out/design/dpd_tx.sv"
grep -q '^module dpd_tx_design\b' "$out/design/dpd_tx.sv" || fail "the design top was not renamed"

sources=("$gate_model")
for side in "$out/reference/rtl" "$out/design"; do
  sources+=("$side/dpd_tx_pkg.sv")
  for file in "$side"/dpd_*.sv "$side"/sim/*.sv; do
    [ "$(basename "$file")" = dpd_tx_pkg.sv ] || sources+=("$file")
  done
done
sources+=("$wrapper")
for file in "${bench_files[@]}"; do
  sources+=("$root/$file")
done

# COMPILE
# The bench's own top replaces dpd_tx with the wrapper. Files that the bench finds by module name
# come from tb/.
start=$SECONDS
verilator --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --cc --main --exe --build -j 4 --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module "$bench_top" \
  --Mdir "$out/obj" -o lockstep -I"$root/tb" "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/lockstep" ]; then
  grep -E "%Error|error:" "$out/compile.log" | head -20
  fail "compile failed, see $out/compile.log"
fi
echo "lockstep compiled ${#sources[@]} files in $((SECONDS - start)) s"

# RUNS
# Both copies start from zeros, Verilator's initial value without +verilator+rand+reset, so that
# registers without a reset hold the same value in both.
failed=()
for name in "${tests[@]}"; do
  log=$out/$name.log
  start=$SECONDS
  (cd "$root" && timeout "$limit" "$out/obj/lockstep" +verilator+seed+1 "+test=$name" "+period_ns=$period_ns") \
    > "$log" 2>&1
  status=$?
  took=$((SECONDS - start))
  summary=$(grep -m 1 "^LOCKSTEP compared" "$log")

  if grep -q "^LOCKSTEP MISMATCH" "$log"; then
    grep "^LOCKSTEP MISMATCH" "$log" | head -5
    result="output mismatch"
  elif [ $status -eq 124 ]; then
    result="time-out after $limit s"
  elif [ $status -ne 0 ]; then
    grep -E "%Error|BENCH FAIL" "$log" | head -5
    result="exited with $status"
  elif ! grep -q "^BENCH PASS" "$log"; then
    grep "BENCH FAIL" "$log" | head -5
    result="the bench did not pass to its end"
  elif [ -z "$summary" ]; then
    result="no comparison summary"
  else
    result=""
  fi

  if [ -n "$result" ]; then
    failed+=("$name")
    echo "lockstep $name FAIL in $took s: $result, see $log"
  else
    echo "lockstep $name match in $took s: ${summary#LOCKSTEP }"
  fi
done

# VERDICT
[ ${#failed[@]} -eq 0 ] || fail "${failed[*]} (${#failed[@]} of ${#tests[@]} runs)"
echo "lockstep PASS: ${#tests[@]} of ${#tests[@]} bench runs match $reference at every output in every cycle"
