source flow/setup.tcl
source flow/corners.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set start $::env(START)
set reports $build/reports
file mkdir $reports

# RELEASED DATABASE
read_db $start.odb
read_corner_libraries {slow SS fast FF}
set_dont_use $dont_use
set_wire_parasitics
set_wire_rc -clock -layer M5
foreach corner {slow fast} {
  read_spef -corner $corner $start.spef
}
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The global router takes only the nets that change inside its incremental window, so the window
# opens before the first edit.
global_route -start_incremental

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no cell $name"
  }
  return $found
}

proc instance {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "eco: no instance $name"
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin unconnected"
  }
  return $net
}

# The driver of a net, checked against the cell that the released netlist has there.
proc driver {net expected} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $expected [[$inst getMaster] getName]]} {
        error "eco: [$net getName] is driven by [[$inst getMaster] getName], not $expected"
      }
      return $inst
    }
  }
  error "eco: [$net getName] has no driver"
}

proc add_cell {cell name connections near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $cell] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lassign $near x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Net names differ from cell names, which Verilog readers keep in one name space.
proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Moves a pin from its net to another.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc location {inst} {
  return [$inst getLocation]
}

# CONTROL REGISTER BIT
# ser_invert copies the next-state logic of pd_bypass, its neighbour in CTRL: the CTRL write enable,
# write data bit 2 and the core reset. The write data bit is taken where LOOP_DELAY bit 2 loads it.
set bypass [instance {u_controller.u_regfile.pd_bypass$_SDFFE_PN0P_}]
set bypass_next [driver [pin_net $bypass D] OA211x2_*]
set ctrl_write [pin_net $bypass_next A2]
set core_reset [pin_net $bypass_next C]
set delay_bit [instance {u_controller.loop_delay_setting\[2\]$_SDFFE_PN0P_}]
set delay_next [driver [pin_net $delay_bit D] OA211x2_*]
set delay_hold [driver [pin_net $delay_next B] NAND2x1_*]
if {[pin_net $delay_hold A] ne [pin_net $delay_bit QN] || [pin_net $delay_hold B] ne [pin_net $delay_next A2]} {
  error "eco: LOOP_DELAY bit 2 does not load write data on OA211 A1"
}
set write_bit [pin_net $delay_next A1]

set ser_invert_n [add_net ser_invert_n]
set next_net [add_net ser_invert_next]
set load_net [add_net ser_invert_load]
set hold_net [add_net ser_invert_hold]
set near [location $bypass]
set flop [add_cell [[$bypass getMaster] getName] {ser_invert$_SDFFE_PN0P_} [list \
  CLK [pin_net $bypass CLK] D $next_net QN $ser_invert_n SE [pin_net $bypass SE] SI [pin_net $bypass SI]] $near]
add_cell AND2x2_ASAP7_75t_R eco_ser_invert_load [list A $ctrl_write B $write_bit Y $load_net] $near
add_cell NOR2x1_ASAP7_75t_R eco_ser_invert_hold [list A $ctrl_write B $ser_invert_n Y $hold_net] $near
add_cell OA21x2_ASAP7_75t_R eco_ser_invert_next [list A1 $load_net A2 $hold_net B $core_reset Y $next_net] $near
puts "eco: ser_invert beside [$bypass getName], write enable [$ctrl_write getName], data [$write_bit getName]"

# SCAN
# The new flop goes into the clk_core chain just ahead of pd_bypass, on its scan enable and leaf.
reconnect $bypass SI $ser_invert_n

# PORT REGISTERS
# Each ser_data port flop stores its D, so an XNOR with the inverted flop output in front of D gives
# the complement while ser_invert is set. XNOR2x1 is avoided because the platform's FF and SS views
# of it give different arcs.
for {set bit 0} {$bit < 8} {incr bit} {
  set port_flop [$block findInst "ser_data\\\[$bit\\\]\$_SDFF_PP[expr {$bit % 2 == 0 ? 1 : 0}]_"]
  if {$port_flop eq "NULL"} {
    error "eco: no port flop for ser_data\[$bit\]"
  }
  set data_net [pin_net $port_flop D]
  set invert_net [add_net ser_data_next_$bit]
  add_cell XNOR2x2_ASAP7_75t_R eco_ser_data_invert_$bit [list A $data_net B $ser_invert_n Y $invert_net] \
    [location [driver $data_net *]]
  reconnect $port_flop D $invert_net
}

# READ-BACK
# The response register takes register data through a mask of the decode state and the low
# register indices. CTRL bit 2 and ID bit 0 are ORed into that data under the same mask.
set response_2 [instance {cr_rdata\[2\]$_DFFE_PP_}]
set response_0 [instance {cr_rdata\[0\]$_DFFE_PP_}]
set load_2 [driver [pin_net $response_2 D] OA21x2_*]
set load_0 [driver [pin_net $response_0 D] OA21x2_*]
set data_2 [pin_net $load_2 A2]
set data_0 [pin_net $load_0 A2]
set register_mask [pin_net [driver $data_2 AO21x1_*] A1]
if {[pin_net [driver $data_0 AO32x1_*] A1] ne $register_mask} {
  error "eco: cr_rdata bits 0 and 2 take register data under different masks"
}
set index_n {}
foreach bit {0 1 2} {
  lappend index_n [pin_net [instance "ring_cap_addr\\\[$bit\\\]\$_DFFE_PP_"] QN]
}
lassign $index_n index0_n index1_n index2_n

set ctrl_bit [add_net ctrl_bit2_select]
set ctrl_read [add_net ctrl_read_bit2]
set id_read [add_net id_read_bit0]
set merged_2 [add_net read_data_bit2]
set merged_0 [add_net read_data_bit0]
set near [location $load_2]
add_cell NOR2x1_ASAP7_75t_R eco_ctrl_bit2 [list A $index0_n B $ser_invert_n Y $ctrl_bit] $near
add_cell AND4x1_ASAP7_75t_R eco_ctrl_read_bit2 [list A $register_mask B $ctrl_bit C $index1_n D $index2_n Y $ctrl_read] $near
add_cell OR2x2_ASAP7_75t_R eco_read_data_bit2 [list A $data_2 B $ctrl_read Y $merged_2] $near
reconnect $load_2 A2 $merged_2
set near [location $load_0]
add_cell AND4x1_ASAP7_75t_R eco_id_read_bit0 [list A $register_mask B $index0_n C $index1_n D $index2_n Y $id_read] $near
add_cell OR2x2_ASAP7_75t_R eco_read_data_bit0 [list A $data_0 B $id_read Y $merged_0] $near
reconnect $load_0 A2 $merged_0

# PLACEMENT
# Fill is taken out only around the new cells, and every cell of the released layout is held while the
# new ones are legalised into the free sites.
proc clear_fill_around {before} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach_x [expr {4 * $units}]
  set reach_y [expr {int(1.1 * $units)}]   ;# four rows
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach new $added {
      lassign [$new getLocation] x y
      if {[$box xMax] >= $x - $reach_x && [$box xMin] <= $x + $reach_x && [$box yMax] >= $y - $reach_y
          && [$box yMin] <= $y + $reach_y} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "eco: [llength $added] cells added, $removed fill cells taken out around them"
}

proc place_new_cells {before} {
  clear_fill_around $before
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells $before

# TIMING OF THE CHANGE
# New nets take placement estimates, every other net keeps the released SPEF.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $start.spef
}
repair_design
place_new_cells $before

# The buffers that repair added on the new nets are named for the change.
set repair_count 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [string match eco_* [$inst getName]] || $inst eq $flop} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set suffix [incr repair_count]
  $inst rename eco_ser_invert_buffer_$suffix
  [$output getNet] rename ser_invert_buffered_$suffix
}
check_placement -verbose

# Every cell of the released layout keeps its place and size.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    error "eco: $name was moved or resized"
  }
}

set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "eco: added %-32s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
    lappend new_names [$inst getName]
  }
}

set endpoints [list [get_pins {ser_invert$_SDFFE_PN0P_/D}] [get_pins {cr_rdata\[0\]$_DFFE_PP_/D}] \
  [get_pins {cr_rdata\[2\]$_DFFE_PP_/D}]]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend endpoints [get_pins "ser_data\\\[$bit\\\]\$_SDFF_PP[expr {$bit % 2 == 0 ? 1 : 0}]_/D"]
}
set file [open $reports/eco_edit.txt w]
foreach pin $endpoints {
  puts $file [format "%-36s setup %7.1f ps  hold %7.1f ps" [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $file
puts [exec cat $reports/eco_edit.txt]
report_checks -through [get_nets ser_invert_n] -path_delay max -format full_clock_expanded -digits 1
report_checks -through [get_nets ser_invert_n] -path_delay min -digits 1

# NETS TO ROUTE
# Every net whose pins changed loses its wires and is routed again.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

# ACCESS
# The router can stop on a pin that the change left alone, whose access the old wires around it block
# (DRT-1231). The stage then records the pin and make runs it again, and in that session every net of
# the cells within 2 um of the pin loses its wires too.
set access_file $build/eco.access
if {[file exists $access_file]} {
  set file [open $access_file]
  set access_pins [lsort -unique [lsearch -all -inline -not [split [read $file] "\n"] ""]]
  close $file
  foreach pin $access_pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin"
    }
    set box [$inst getBBox]
    set reach [expr {2 * $units}]
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
          || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    puts "eco: nets of the cells around $pin routed again for its access"
  }
}

# INCREMENTAL ROUTE
set file [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $file
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set route_command [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {tee -variable route_log $route_command} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins]} {
    error $message
  }
  set file [open $access_file a]
  foreach {line pin} $pins {
    puts $file $pin
  }
  close $file
  error "eco: [expr {[llength $pins] / 2}] pins without access recorded in $access_file for the next session"
}

# Every net with more than one pin must have wires now.
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "eco: [llength $open] nets left without wires: [lrange $open 0 9]"
}

# FILL
# The gaps that the new cells left are filled as in the released layout.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
check_supplies

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# GDS
# As in the release: KLayout streams the DEF with a copy of the platform's technology file whose LEF
# paths are absolute.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  lappend lef_files $platform/lef/$macro.lef
}
set file [open $platform/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lef_elements [join [lmap lef $lef_files {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_elements technology
set file [open $build/6_final.lyt w]
puts -nonewline $file $technology
close $file

set gds_files [lmap vt {L R SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=[file normalize $build/6_final.def] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=[file normalize $build/6_final.gds] \
  -rd tech_file=[file normalize $build/6_final.lyt] \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# FINAL TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
set timing $reports/6_final_timing.txt
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 5 -digits 1 >> $timing
  }
}
foreach side {max min} {
  report_checks -through [get_nets ser_invert_n] -path_delay $side -digits 1 >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec head -4 $timing]
