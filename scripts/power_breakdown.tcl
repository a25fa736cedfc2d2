source flow/setup.tcl
source flow/corners.tcl
set_thread_count 2

proc fail {message} {
  puts "power breakdown: FAIL, $message"
  exit 1
}

foreach variable {DATABASE SPEF ACTIVITY INSTANCE_POWER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable not set"
  }
}
foreach variable {DATABASE SPEF ACTIVITY} {
  if {![file isfile $::env($variable)]} {
    fail "no file $::env($variable) for $variable"
  }
}

# DESIGN AT THE SLOW CORNER
# Libraries, wires, parasitics and constraints as the receive-slot power script reads them, so that
# the sum over the instances is that script's full-load figure.
read_db $::env(DATABASE)
read_corner_libraries {{} SS}
set_wire_parasitics
set_wire_rc -clock -layer M5
read_spef $::env(SPEF)
puts "parasitics: $::env(SPEF)"

set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# ACTIVITY
# The pin SAIF that the receive-slot power script wrote for the workload window.
read_saif -scope dut $::env(ACTIVITY)
puts "activity: $::env(ACTIVITY)"
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "no annotation counts from OpenSTA"
}
if {$annotated == 0 || $unannotated > 0.01 * ($annotated + $unannotated)} {
  fail "$unannotated of [expr {$annotated + $unannotated}] pins without activity from $::env(ACTIVITY)"
}

# DESIGN POWER
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report

set table [open $::env(INSTANCE_POWER) w]
puts $table "# kind name internal_w switching_w leakage_w output_per_s clock_per_s"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set number {([-+0-9.eE]+)}
  if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $report -> internal switching leakage total]} {
    fail "no $group line in the power report"
  }
  puts $table "group $group $internal $switching $leakage"
}

# INSTANCE POWER
# Every cell with a timing model, with the toggle rate of its busiest output and of its register
# clock pin (none for a cell without one), so that idle registers can be told from busy ones.
set scene [sta::cmd_scene]
set cells 0
foreach cell [get_cells *] {
  if {[$cell liberty_cell] eq "NULL"} continue
  lassign [sta::instance_power $cell $scene] internal switching leakage
  set output 0.0
  set clock none
  foreach pin [get_pins -of_objects $cell] {
    set rate [lindex [get_property $pin activity] 0]
    if {[get_property $pin direction] eq "output"} {
      set output [expr {max($output, $rate)}]
    } elseif {[get_property $pin is_register_clock]} {
      set clock $rate
    }
  }
  puts $table "cell [get_full_name $cell] $internal $switching $leakage $output $clock"
  incr cells
}
close $table
puts "instance power: $cells cells written to $::env(INSTANCE_POWER)"
