# Power of the scan-shift mode at SS, estimated without vectors on the final database.
# The tester shifts at 100 MHz (the shift constraints' 10 ns on every clock) with scan_en and
# test_mode held at 1, so every clock gate is open and every scan flop takes the previous flop of
# its chain. Random patterns make each scan flop's output change in half the cycles: every scan
# flop's output gets an activity of 0.5 a cycle with a duty of 0.5, and OpenSTA propagates those
# figures through the logic that they drive. The clocks toggle at their constraints' rate. The SRAM
# figures come from their typical-only views, and are listed apart.
source flow/setup.tcl
source flow/corners.tcl
set_thread_count 1

proc fail {message} {
  puts "shift power: FAIL, $message"
  exit 1
}

foreach variable {DATABASE SPEF} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    fail "no file for $variable"
  }
}
set activity [expr {[info exists ::env(FLOP_ACTIVITY)] ? $::env(FLOP_ACTIVITY) : 0.5}]

# DESIGN AT THE SLOW CORNER
read_db $::env(DATABASE)
read_corner_libraries {{} SS}
read_spef $::env(SPEF)
puts "parasitics: $::env(SPEF)"
set ::clock_tree_built 1
read_constraints constraints/${design}_shift.sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts [format "clock %s: period %.1f ns" [get_name $clock] [expr {[get_property $clock period] / 1000.0}]]
}

# SCAN FLOP ACTIVITY
# The flops are found by their cell, through OpenSTA, so that no name needs escaping.
set block [ord::get_db_block]
set macros 0
set scan_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_cells
  }
}
set outputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == output"]
set flops [llength $outputs]
if {$scan_cells == 0 || $flops != $scan_cells} {
  fail "$flops scan flop outputs found for $scan_cells scan flops in $::env(DATABASE)"
}
set_power_activity -pins $outputs -activity $activity -duty 0.5
set_power_activity -input_ports [get_ports scan_in*] -activity $activity -duty 0.5
puts "scan flop outputs: $flops of $scan_cells scan flops at activity $activity a cycle"

# POWER
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total_power]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro_power]
    || ![regexp -line {^Sequential\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> sequential_power]
    || ![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> clock_power]} {
  fail "no Total, Macro, Sequential or Clock line in the power report"
}
if {$total_power <= 0} {
  fail "total power $total_power W"
}
puts [format "macros: %d, %.3f mW" $macros [expr {$macro_power * 1e3}]]
puts [format "clock network: %.3f mW" [expr {$clock_power * 1e3}]]
puts [format "sequential: %.3f mW" [expr {$sequential_power * 1e3}]]
puts [format "leakage: %.3f mW" [expr {$leakage * 1e3}]]
puts [format "standard cells: %.3f mW" [expr {($total_power - $macro_power) * 1e3}]]
puts [format "total: %.3f mW" [expr {$total_power * 1e3}]]
puts "shift power: PASS, estimated"
