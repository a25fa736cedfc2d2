source flow/setup.tcl
source flow/corners.tcl
set reports $build/reports
file mkdir $reports

# SHIFT MODE ON THE ROUTED DESIGN
# Hold under the shift constraints, in a session of its own, with the routing stage's extraction at
# both corners. The cells that change are listed for the ECO stage, which routes their nets again.
read_db $build/5_route.odb
read_corner_libraries {slow SS fast FF}
set_dont_use $dont_use
set_wire_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_constraints constraints/${design}_shift.sdc
set_propagated_clock [all_clocks]

# The scan-mode constant on the gates' test enable stops OpenSTA from passing an edge through them.
# The gates are open in that mode, so the constant is taken off the test_mode port.
unset_case_analysis [get_ports test_mode]

set timing $reports/5_3_eco_shift.txt
report_worst_slack -min > $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Timed flat in the chip, hold inside the block reads 4 to 6 ps worse, so the block keeps 6 ps beyond
# the uncertainty. Repair aims at 10 to cover the gap between this timing and sign-off's.
set hold_goal 8.0
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed, shift mode: worst hold %.1f ps" $hold]
if {$hold < $hold_goal} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 1

  # Only added and resized cells may move, so that the routed cells keep their pin access.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supplies
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend touched $name
  }
}
set file [open $build/5_eco_shift.touched w]
puts $file [join $touched "\n"]
close $file
puts "eco, shift mode: [llength $touched] cells added or changed"

report_worst_slack -min >> $timing
save_stage 5_eco_shift
