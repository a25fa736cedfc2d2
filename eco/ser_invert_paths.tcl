source flow/setup.tcl
source flow/corners.tcl

# The slack of every endpoint that the 1.1 change touches, in one mode at one corner, on the
# extracted wires of the ECO database.
set database $build/6_final.odb
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF}} {
  error "eco paths: CORNER is SS or FF, not $corner"
}

read_db $database
read_corner_libraries [list {} $corner]
set_wire_parasitics
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]

# As in the flow's shift-mode stage: the constant on the gates' test enable stops OpenSTA from
# passing an edge through them, and the gates are open in that mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# ENDPOINTS
# The new register, the port registers behind the XNORs, the two response bits and the scan
# neighbour of the new register.
set names [list {ser_invert$_SDFFE_PN0P_/D} {ser_invert$_SDFFE_PN0P_/SI} {cr_rdata\[0\]$_DFFE_PP_/D} \
  {cr_rdata\[2\]$_DFFE_PP_/D} {u_controller.u_regfile.pd_bypass$_SDFFE_PN0P_/SI}]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend names "ser_data\\\[$bit\\\]\$_SDFF_PP[expr {$bit % 2 == 0 ? 1 : 0}]_/D"
}
set worst_setup 1e9
set worst_hold 1e9
puts "eco paths: $mode at $corner"
foreach name $names {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup > 1e6 || $hold > 1e6} {
    error "eco paths: $name is not timed"
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "%-52s setup %7.1f ps  hold %7.1f ps" [get_full_name $pin] $setup $hold]
}
puts [format "figure eco_worst_setup_%s_%s %.1f" $mode $corner $worst_setup]
puts [format "figure eco_worst_hold_%s_%s %.1f" $mode $corner $worst_hold]
report_checks -through [get_nets ser_invert_n] -path_delay max -digits 1
report_checks -through [get_nets ser_invert_n] -path_delay min -digits 1
