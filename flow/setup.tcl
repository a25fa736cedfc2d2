set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set macros {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64}

set_thread_count 4

# LIBRARIES
proc read_libraries {} {
  global platform macros
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
      if {![string match *DFFHQN*V* $lib]} {
        read_liberty $lib
      }
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc read_physical_libraries {} {
  global platform macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# CONSTRAINTS
# Every name or pattern that the SDC gives must match an object, so one that matches nothing stops the flow.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $args] && ![string match -* [lindex $args end]] && "-of_objects" ni $args} {
        set flags [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
          if {![llength [::loose_QUERY {*}$flags $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      } elseif {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
}

# Unconstrained endpoints and registers without a clock stop the flow. OpenSTA also lists an endpoint
# that only a set_max_delay from an unclocked port reaches, such as the first SI of a chain, and such an
# endpoint is kept when the bound times a path to it.
proc check_constraints {} {
  set failures 0
  foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set open {}
    foreach name [lrange $problem 1 end] {
      set object [get_pins -quiet $name]
      if {![llength $object]} {
        set object [get_ports -quiet $name]
      }
      if {![string match "*unconstrained endpoint*" [lindex $problem 0]]
          || ![llength [find_timing_paths -to $object -path_delay max]]} {
        lappend open $name
      }
    }
    if {[llength $open]} {
      puts "constraints: [lindex $problem 0]"
      foreach name [lrange $open 0 19] {
        puts "  $name"
      }
      incr failures [llength $open]
    }
  }
  if {$failures} {
    error "constraints: $failures endpoints or registers untimed"
  }
}

# DONT USE
# Fractional sizes crowd the pins, and flops without a scan twin or a latch never enter the netlist.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}

# WIRES
# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the supply mesh. The layers are
# kept in the database, where the floorplan check reads them.
set signal_layers M2-M7
set clock_layers M4-M7

proc set_wire_parasitics {} {
  global platform signal_layers clock_layers
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set block [ord::get_db_block]
  foreach {key value} [list flow_signal_layers $signal_layers flow_clock_layers $clock_layers] {
    set property [odb::dbStringProperty_find $block $key]
    if {$property eq "NULL"} {
      odb::dbStringProperty_create $block $key $value
    } else {
      $property setValue $value
    }
  }
}

# STAGES
proc load_stage {stage} {
  global build dont_use
  read_db $build/$stage.odb
  read_libraries
  set_dont_use $dont_use
  set_wire_parasitics
  read_constraints constraints/$::env(DESIGN)_func.sdc
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb.tmp
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}

# SUPPLIES
# Every cell and macro must have both supply pins on VDD and VSS.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
      }
    }
  }
  if {$open} {
    error "supply: $open supply pins unconnected"
  }
}
