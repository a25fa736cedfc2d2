source flow/setup.tcl
source flow/corners.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set reports $build/reports
file mkdir $reports

# ROUTED DATABASE
# Timing comes from the routing stage's extraction, read at both corners. Extracting here would drop
# the router's patches from the database that this stage saves. The shift-mode repair has already
# changed some cells, whose nets have stale wires until this stage routes them again.
read_db $build/5_eco_shift.odb
read_corner_libraries {slow SS fast FF}
set_dont_use $dont_use
set_wire_parasitics
set_wire_rc -clock -layer M5
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

proc report_timing_to {file} {
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -group_path_count 5 -digits 1 >> $file
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
report_timing_to $reports/5_3_eco_before.txt

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

# Only added and resized cells may move, so that the routed cells keep their pin access.
proc place_new_cells {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set file [open $build/5_eco_shift.touched]
set shift_touched [lsearch -all -inline -not [split [read $file] "\n"] ""]
close $file

# CLOCK LEAF SLEW
# Sign-off holds clock pins to 60 ps at the typical corner. On the routed leaves that was 64 to 71 ps
# at SS, so a leaf whose clock pins see more than 58 ps at SS is split. A second buffer, fed from the
# same branch, takes the half of the sinks beyond the median along the longer side of their spread,
# and both halves get the next larger size. Sizing alone left a clk_ring leaf with 30 sinks across
# 72 um at 63 ps.
set leaf_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_pin_slew_limit 58.0
set slow_leaves {}
# The clock stage's feed buffers drive the clock pins of local gates, and are leaves as well.
set leaf_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![string match clk_local_feed_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaf_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach pin $leaf_pins {
  if {[get_property $pin slew_max] <= $clock_pin_slew_limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  dict set slow_leaves [$leaf getName] $leaf
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

# Hold keeps 6 ps beyond the uncertainty for flat timing in the chip, as in the shift-mode stage.
set hold_goal 8.0
# Setup at SS is to be no worse than release 1.1's +28.0 ps. The first routed 1.2 database read
# +21.1 ps here, which sign-off reads alike (1.0: 28.0 here, 27.96 at sign-off), so setup is
# repaired whenever it is under 30 ps.
set setup_goal 30.0

# ECO ROUND
# Cells that repair resizes, adds or moves lose their wires, and only their nets are routed again.
if {$setup < $setup_goal || $hold < $hold_goal || [dict size $slow_leaves] || [llength $shift_touched]} {
  global_route -start_incremental

  # The new leaf nets are made inside the incremental window and typed CLOCK only after detailed
  # routing: made before it, as clock nets, they were left without wires.
  set split_nets {}
  foreach leaf [dict values $slow_leaves] {
    set size [lsearch $leaf_sizes [[$leaf getMaster] getName]]
    if {$size < 0 || $size == [llength $leaf_sizes] - 1} {
      error "eco: clock pins of [$leaf getName] ([[$leaf getMaster] getName]) too slow, and no larger leaf size"
    }
    set cell [master [lindex $leaf_sizes [expr {$size + 1}]]]

    set sinks {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] valid x y
      lappend sinks [list $x $y $iterm]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]

    set name [$leaf getName]_split
    set split [odb::dbInst_create $block $cell $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    lappend split_nets $split_net
    [$split findITerm A] connect [[$leaf findITerm A] getNet]
    [$split findITerm Y] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    $split setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $split setPlacementStatus PLACED
    $leaf swapMaster $cell
    puts "eco: clock leaf [$leaf getName] split, [llength $far] of [llength $sinks] sinks to $name, both [$cell getName]"
  }
  place_new_cells $before
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_route.spef
  }

  repair_design
  if {$setup < $setup_goal} {
    repair_timing -setup -setup_margin $setup_goal
  }
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5

  # REMAINING HOLD
  # Repair times the design on placement estimates, which read a register file's read enable at
  # 10.5 ps where the routed wires give 1.8 ps (its clock arrives 44 ps after the launching flop's).
  # On the routed wires again, each endpoint under the goal gets BUFx2 buffers in front of its pin,
  # one at a time and at most three, while setup stays positive.
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_route.spef
  }
  set hold_fixes 0
  set hold_pins [lmap path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_goal] {
    get_full_name [$path pin]
  }]
  foreach pin $hold_pins {
    for {set count 0} {$count < 3} {incr count} {
      if {[get_property [get_pins $pin] slack_min] >= $hold_goal} break
      set name hold_eco_[incr hold_fixes]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
      if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
        error "eco: the hold buffer before $pin broke setup"
      }
    }
    puts [format "eco: %s hold %.1f ps after %d buffers" $pin [get_property [get_pins $pin] slack_min] $count]
  }
  place_new_cells $before
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && $name ni $shift_touched} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # ACCESS
  # A pin that the router still stops on (DRT-1231) is recorded and make runs the stage again. In
  # that session every net of the cells within 2 um of the pin loses its wires too.
  set access_file $build/5_eco.access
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

  # WIRE JOINTS IN PINS
  # The router saves a wire in pieces that meet on the edges of its routing windows. A joint inside
  # a pin can leave the window past it with the pin at a wire end but none of its access points, and
  # the router then stops (DRT-1231), as it did on the scan enable wire at sample_phase[1]/SE. Every
  # net whose old wire has a joint inside one of its own pins is routed again.
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} continue

    set ends {}
    set vias {}
    set layer ""
    set last {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        if {$op == $odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {[llength $last] && $point ne $last} {
          dict incr ends [list $layer {*}$last]
          dict incr ends [list $layer {*}$point]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        dict set vias $last 1
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
                || $op == $odb::dbWireDecoder_VWIRE} {
        error "eco: the wire of [$net getName] branches, and the joint search reads only plain paths"
      }
    }

    set joint ""
    dict for {end count} $ends {
      lassign $end layer x y
      if {$count < 2 || [dict exists $vias [list $x $y]]} continue
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer rect
          if {[$shape_layer getName] eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax]
              && [$rect yMin] <= $y && $y <= [$rect yMax]} {
            set joint "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($x, $y) on $layer"
          }
        }
      }
    }
    if {$joint ne ""} {
      dict set touched [$net getName] $net
      puts "eco: [$net getName] routed again, its old wire has a joint inside $joint"
    }
  }

  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"

  global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

  # A pin without an access point stops the router (DRT-1231). Its name is kept for the next session.
  set route_command [list detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1]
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
  foreach net $split_nets {
    $net setSigType CLOCK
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
  global_connect
  check_supplies
  save_stage 5_eco

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_eco.spef
  }
  report_timing_to $reports/5_3_eco_after.txt
} else {
  save_stage 5_eco
}
