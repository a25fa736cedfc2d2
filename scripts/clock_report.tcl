source flow/setup.tcl
source flow/corners.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$corner ni {SS TT FF}} {
  error "CORNER is SS, TT or FF, not $corner"
}

# TARGETS
set insertion_limit 350.0
set skew_limit 80.0
set tap_window 25.0

# DESIGN AT ONE CORNER
read_db $database
read_corner_libraries [list {} $corner]
set_wire_parasitics
set_wire_rc -clock -layer M5

# A routed database is extracted, any other is estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extraction alone leaves the nets of an unnamed corner unannotated, so the SPEF is read back.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build/clock_report_${corner}_${mode}.spef
  write_spef $spef
  read_spef $spef
  # Dangling repair buffers may stay unannotated, a clock net never.
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "clock report: no parasitic annotation report\n$report"
  }
  foreach name [regexp -all -inline {\S+/\S+} $report] {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      error "clock report: clock driver $name has no parasitics"
    }
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set sdc constraints/${design}_${mode}.sdc
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# The scan-mode constant on the gates' test enable stops OpenSTA from passing an edge through them.
# The gates are open in that mode and their clock arc does not depend on the enable, so the constant
# is taken off the test_mode port for this measurement.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# TREE WALK
# From a clock port through buffers and gates, each sink is tagged with the last gate above it, and
# each gate with the gate above it (trunk for a regional gate).
proc is_buffer {cell} {
  regexp {^(BUF|INV|HB)} [get_property $cell ref_name]
}

proc is_gate {cell} {
  string match ICG* [get_property $cell ref_name]
}

proc walk {port} {
  global tree_pins sinks gates parents gate_clocks
  set queue [list [get_nets $port] trunk]
  while {[llength $queue]} {
    set queue [lassign $queue net leg]
    if {![llength $net]} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend tree_pins $pin
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {![llength $output]} {
        dict lappend sinks "$port $leg" $pin
      } elseif {[is_buffer $cell]} {
        lappend queue [get_nets -of_objects $output] $leg
      } elseif {[is_gate $cell] && [get_property $pin name] eq "CLK"} {
        set name [get_full_name $cell]
        dict set gates $port $name $output
        dict set parents $name $leg
        dict set gate_clocks $name $pin
        lappend tree_pins $output
        lappend queue [get_nets -of_objects $output] $name
      } else {
        dict lappend sinks "$port $leg" $pin
      }
    }
  }
}

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

set tree_pins {}
set sinks {}
set gates {}
set parents {}
set gate_clocks {}
foreach port {clk_core clk_obs clk_ring} {
  walk $port
}

# RESULTS
set rows {}
set failures 0
proc row {item figure limit state} {
  global rows failures
  lappend rows [list $item $figure $limit $state]
  if {$state ne "met" && $state ne "-"} {
    incr failures
  }
}

proc judge {value limit} {
  expr {$value <= $limit ? "met" : "missed"}
}

puts "clock report: $database, mode $mode, corner $corner, $parasitics"
puts ""
puts [format "%-34s %6s %8s %8s %8s" "leg" "sinks" "min ps" "mean ps" "max ps"]

# Regional gate outputs and the fifth leg
set core_gates {}
if {[catch {
  dict for {name pin} [dict get $gates clk_core] {
    if {[dict get $parents $name] eq "trunk"} {
      dict set core_gates $name $pin
    }
  }
  if {[dict size $core_gates] != 5} {
    error "[dict size $core_gates] gates on the clk_core trunk, five expected"
  }
  set regional {}
  set taps {}
  dict for {name pin} $core_gates {
    set time [arrival $pin]
    lappend taps $time
    if {![string match *_ctl.* $name]} {
      lappend regional $time
    }
    row "tap $name" [format %.1f $time] - -
  }
  set tap_spread [expr {[tcl::mathfunc::max {*}$regional] - [tcl::mathfunc::min {*}$regional]}]
  row "tap spread, four regional gates" [format %.1f $tap_spread] $tap_window [judge $tap_spread $tap_window]
  set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  row "tap spread, with the controller leg" [format %.1f $tap_spread] $tap_window [judge $tap_spread $tap_window]
} message]} {
  row "tap arrivals" - $tap_window "unmeasured: $message"
}

# Insertion and skew for each clock with a target
foreach port {clk_core clk_obs} {
  if {[catch {
    set all {}
    dict for {key pins} $sinks {
      if {[lindex $key 0] ne $port} continue
      set times [lmap pin $pins {arrival $pin}]
      lappend all {*}$times
      if {[dict exists $parents [lindex $key 1]] && [dict get $parents [lindex $key 1]] ne "trunk"} continue
      puts [format "%-34s %6d %8.1f %8.1f %8.1f" $key [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
    if {![llength $all]} {
      error "no sinks below $port"
    }
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
    row "$port insertion, [llength $all] pins" [format %.1f $insertion] $insertion_limit [judge $insertion $insertion_limit]
    row "$port skew, gated and ungated" [format %.1f $skew] $skew_limit [judge $skew $skew_limit]
  } message]} {
    row "$port insertion and skew" - $insertion_limit "unmeasured: $message"
  }
}

# Local gates below the regional gates, with their flops inside the figures above
if {[catch {
  set locals 0
  puts ""
  puts [format "%-56s %-18s %8s %6s %8s %8s" "local gate" "below" "clock ps" "flops" "min ps" "max ps"]
  dict for {port port_gates} $gates {
    foreach name [dict keys $port_gates] {
      set parent [dict get $parents $name]
      if {$parent eq "trunk"} continue
      if {![dict exists $sinks "$port $name"]} {
        error "no sinks below $name"
      }
      set times [lmap pin [dict get $sinks "$port $name"] {arrival $pin}]
      puts [format "%-56s %-18s %8.1f %6d %8.1f %8.1f" $name [lindex [split $parent .] 0] \
        [arrival [dict get $gate_clocks $name]] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      incr locals
    }
  }
  row "local gates below the regional gates" $locals - -
} message]} {
  row "local gates" - - "unmeasured: $message"
}

# Clock-pin slew against the SDC's clock-path limit
set slew_limit ""
set file [open $sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
    foreach word $arguments {
      if {[string is double -strict $word]} {
        set slew_limit [expr {$slew_limit eq "" ? $word : min($slew_limit, $word)}]
        break
      }
    }
  }
}
close $file
if {[catch {
  set worst 0.0
  set worst_pin ""
  foreach pin $tree_pins {
    set value [get_property $pin slew_max]
    if {$value eq ""} {
      error "no slew at [get_full_name $pin]"
    }
    if {$value > $worst} {
      set worst $value
      set worst_pin [get_full_name $pin]
    }
  }
  if {$slew_limit eq ""} {
    row "clock slew, [llength $tree_pins] pins (no SDC limit)" [format %.1f $worst] - -
  } else {
    row "clock slew, [llength $tree_pins] pins" [format %.1f $worst] $slew_limit [judge $worst $slew_limit]
  }
  puts "worst clock slew at $worst_pin"
} message]} {
  row "clock slew" - $slew_limit "unmeasured: $message"
}

# Leaves and the slew at the sinks' clock pins, judged by sign-off at its own corner
if {[catch {
  set leaves {}
  set worst 0.0
  dict for {key pins} $sinks {
    foreach pin $pins {
      set value [get_property $pin slew_max]
      if {$value eq ""} {
        error "no slew at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $value)}]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] && [is_buffer [get_cells -of_objects $driver]]} {
        dict set leaves [get_full_name $driver] 1
      }
    }
  }
  row "leaf buffers" [dict size $leaves] - -
  row "clock-pin slew at the sinks" [format %.1f $worst] - -
} message]} {
  row "leaves and clock-pin slew" - - "unmeasured: $message"
}

puts ""
puts [format "%-44s %10s %8s  %s" "figure" "ps" "limit" "state"]
foreach item $rows {
  lassign $item name figure limit state
  puts [format "%-44s %10s %8s  %s" $name $figure $limit $state]
}
puts ""
if {$failures} {
  puts "clock report: $failures targets missed or unmeasured"
  exit 1
}
puts "clock report: every target met"
