#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export DESIGN=${DESIGN:-dpd_tx}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export BUILD=${BUILD:-build/$DESIGN}
netlist=${1:-$BUILD/6_final.v}
database=${2:-$BUILD/6_final.odb}
spef=${3:-}
work=${RXSLOT_WORK:-$BUILD/rxslot_power}
limit_pct=15
began=$SECONDS

# The failing case measures the full-load window in place of the receive slot.
receive_test=${RXSLOT_TEST:-rxslot}
full_test=workload

fail() {
  echo "rxslot power: $*"
  echo "verdict: FAIL, receive-slot standard-cell power not measured"
  exit 1
}

for tool in verilator openroad python3 stdbuf; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$database" ${spef:+"$spef"}; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$work/models" || fail "cannot make $work"
echo "netlist: $netlist"
echo "database: $database"

# CELL MODELS
# The platform's flop and clock gate models are UDP tables, which Verilator does not read, so
# scripts/rxslot_cells.v stands in for them. The platform models are RVT only and are renamed for
# the LVT and SLVT cells. Only the design's nets are traced, not the ports and wires of each cell.
models=($PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
  $PLATFORM_DIR/verilog/stdcell/empty.v scripts/rxslot_cells.v)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no cell models $file"
done
for vt in R L SL; do
  {
    echo "/*verilator tracing_off*/"
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "${models[@]}"
  } | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$work/models/cells_$vt.v" || fail "cannot copy the cell models"
done

# NETLIST
# Verilator rejects an instance with the name of a net, as the clock trunk buffers have, so such an
# instance takes a suffix.
awk '
  NR == FNR {
    if ($1 == "wire" || $1 == "input" || $1 == "output") {
      name = $NF == ";" ? $(NF - 1) : substr($NF, 1, length($NF) - 1)
      net[name] = 1
    }
    next
  }
  /^ [^ ]/ && $3 ~ /^\(/ && ($2 in net) {
    $0 = " " $1 " " $2 "_cell " substr($0, length($1) + length($2) + 4)
  }
  { print }' "$netlist" "$netlist" > "$work/netlist.v" || fail "cannot copy $netlist"

# SIMULATION BUILD
# The model code is compiled without optimisation. The largest file alone takes minutes at -O1, and
# both windows still simulate in about a minute.
design_json=${DESIGN_JSON:-design.json}
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design_json") \
  || fail "no bench files in $design_json"
sources="$work/models/cells_R.v $work/models/cells_L.v $work/models/cells_SL.v $(ls rtl/sim/*.sv)
  rtl/dpd_tx_pkg.sv $work/netlist.v $bench scripts/rxslot_activity.sv"
build_command="verilator --binary --timing --trace-saif --trace-underscore -j 2 --timescale 1ns/1ps
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-UNOPTFLAT
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0
  --top-module rxslot_activity --Mdir $work/obj -o simulation $sources"
simulation=$work/obj/simulation
{ echo "$build_command"; md5sum $sources; } > "$work/build.md5.new"
if [ -x "$simulation" ] && cmp -s "$work/build.md5.new" "$work/build.md5"; then
  echo "simulation: $simulation is current"
else
  start=$SECONDS
  rm -f "$work/build.md5"
  $build_command > "$work/build.log" 2>&1 || fail "simulation build failed, see $work/build.log"
  mv "$work/build.md5.new" "$work/build.md5"
  echo "simulation: built in $((SECONDS - start)) s"
fi

# ACTIVITY
# A first run finds the window that the bench prints and is stopped there. A second run writes the
# SAIF of the design's nets over the window. The results of each run go to a folder named after
# the test measured as the receive slot, beside the shared build.
results=$work/$receive_test
mkdir -p "$results" || fail "cannot make $results"
simulation_limit=1200
declare -A window

simulate() {
  local test=$1 prefix start end first second pid waited
  case $test in
    rxslot) prefix=rxslot ;;
    workload) prefix=stream ;;
    *) fail "no window figures for test $test" ;;
  esac

  first=$results/${test}_window.log
  stdbuf -oL $simulation +test=$test > "$first" 2>&1 &
  pid=$!
  waited=0
  while kill -0 $pid 2> /dev/null && ! grep -q "^FIGURE ${prefix}_end_ns " "$first"; do
    ((waited++ < simulation_limit)) || break
    sleep 1
  done
  kill $pid 2> /dev/null
  wait $pid 2> /dev/null
  start=$(awk -v key=${prefix}_start_ns '$1 == "FIGURE" && $2 == key {print $3; exit}' "$first")
  end=$(awk -v key=${prefix}_end_ns '$1 == "FIGURE" && $2 == key {print $3; exit}' "$first")
  [ -n "$start" ] && [ -n "$end" ] || fail "test $test printed no ${prefix} window, see $first"
  awk -v key=${prefix}_end_ns '$1 == "FIGURE" && $2 == key {exit} /^BENCH FAIL/ {found = 1; exit} END {exit !found}' "$first" \
    && fail "test $test failed on the netlist before its window ended, see $first"

  second=$results/${test}_activity.log
  timeout $simulation_limit $simulation +test=$test +activity_start_ns=$start +activity_end_ns=$((end + 1)) \
    +activity_file="$results/$test.saif" > "$second" 2>&1
  grep -q "^ACTIVITY end_ns" "$second" || fail "test $test ended before its window, see $second"
  grep -q "^BENCH FAIL" "$second" && fail "test $test failed on the netlist in its window, see $second"
  grep -q "^FIGURE ${prefix}_start_ns $start\$" "$second" && grep -q "^FIGURE ${prefix}_end_ns $end\$" "$second" \
    || fail "test $test moved its window between two runs, see $second"
  window[$test]="$start $end"
}

start=$SECONDS
simulate $full_test
[ $receive_test = $full_test ] || simulate $receive_test
echo "activity: simulated in $((SECONDS - start)) s"

# POWER
# One OpenROAD session for each window, both at once on one thread each.
power() {
  local role=$1 test=$2
  DATABASE=$database SPEF=$spef ACTIVITY=$results/$test.saif WINDOW_START_NS=${window[$test]% *} \
    PIN_ACTIVITY=$results/${role}_pins.saif openroad -no_init -exit scripts/rxslot_power.tcl > "$results/power_$role.log" 2>&1
}

start=$SECONDS
power receive $receive_test &
receive_pid=$!
power full $full_test &
full_pid=$!
wait $receive_pid
receive_status=$?
wait $full_pid
full_status=$?
for role in receive full; do
  log=$results/power_$role.log
  status=${role}_status
  if [ ${!status} -ne 0 ] || ! grep -q "^standard cells: " "$log"; then
    tail -5 "$log"
    fail "power of the $role window failed, see $log"
  fi
done
echo "power: analysed in $((SECONDS - start)) s"

# RESULT
receive_mw=$(awk '/^standard cells: / {print $3}' "$results/power_receive.log")
full_mw=$(awk '/^standard cells: / {print $3}' "$results/power_full.log")
grep -m1 "^parasitics: " "$results/power_receive.log"
echo "corner: SS"
echo "receive slot: test $receive_test, ${window[$receive_test]/ / to } ns, $(grep "^activity: " "$results/power_receive.log" | cut -d' ' -f2-)"
echo "full load: test $full_test, ${window[$full_test]/ / to } ns, $(grep "^activity: " "$results/power_full.log" | cut -d' ' -f2-)"
grep "^clock gate " "$results/power_receive.log"
awk '/^macros: / {count = $2; power[FILENAME] = $5}
  END {print "macros: " count " left out, " power[ARGV[1]] " mW in the receive slot, " power[ARGV[2]] " mW at full load"}' \
  "$results/power_receive.log" "$results/power_full.log"
echo "receive slot standard-cell power: $receive_mw mW"
echo "full load standard-cell power: $full_mw mW"
echo "runtime: $((SECONDS - began)) s"

# VERDICT
# The four regional gates must stay closed through the receive slot.
running=$(awk '/^clock gate u_gate_(tbl|mod|cap|adp)\.u_icg output / && $NF > 0 {printf " %s", $3}' "$results/power_receive.log")
regional=$(grep -cE "^clock gate u_gate_(tbl|mod|cap|adp)\.u_icg output " "$results/power_receive.log")
[ "$regional" -eq 4 ] || fail "$regional of the four regional clock gates found in $database"

awk -v receive=$receive_mw -v full=$full_mw -v limit=$limit_pct -v running="$running" 'BEGIN {
  if (full <= 0) {
    print "verdict: FAIL, no full-load power"
    exit 1
  }
  ratio = 100 * receive / full
  printf "ratio: %.2f%% of full load, limit %d%%\n", ratio, limit
  if (running != "") {
    printf "verdict: FAIL, regional clock gates%s switched in the receive slot\n", running
  }
  if (ratio > limit) {
    printf "verdict: FAIL, receive-slot standard-cell power %.2f%% of full load, over the %d%% limit\n", ratio, limit
  }
  if (running != "" || ratio > limit) {
    exit 1
  }
  printf "verdict: PASS, receive-slot standard-cell power %.2f%% of full load, within the %d%% limit\n", ratio, limit
}'
