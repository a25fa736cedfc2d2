source flow/setup.tcl
source flow/corners.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$corner ni {SS TT FF}} {
  error "CORNER is SS, TT or FF, not $corner"
}
if {![file readable $database]} {
  error "gate report: no file $database"
}

# DESIGN AT ONE CORNER
read_db $database
read_corner_libraries [list {} $corner]
set_wire_parasitics
set_wire_rc -clock -layer M5

# A routed database is read with its SPEF, any other is estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![file readable $spef]} {
    error "gate report: no file $spef"
  }
  read_spef $spef
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_constraints constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]

# GATES
# The setup and hold arcs of the ICG's ENA pin against CLK are the gating checks. A regional gate's
# CLK is the trunk-tap clock of its leg, and a local gate's CLK hangs from a regional gate's tree.
proc is_buffer {cell} {
  regexp {^(BUF|HB)} [get_property $cell ref_name]
}

# The cell that drives a pin through buffers, or the port.
proc source_of {pin} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return [get_full_name [get_ports -of_objects [get_nets -of_objects $pin]]]
    }
    set cell [get_cells -of_objects $driver]
    if {![is_buffer $cell]} {
      return [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

set gates [lsort [lmap gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {get_full_name $gate}]]
set parents {}
foreach gate $gates {
  dict set parents $gate [source_of [get_pins $gate/CLK]]
}
set regional [lmap gate $gates {expr {[dict get $parents $gate] ni $gates ? $gate : [continue]}}]
set core_gates [lmap gate $regional {expr {[dict get $parents $gate] eq "clk_core" ? $gate : [continue]}}]
if {[llength $core_gates] != 5} {
  error "gate report: [llength $core_gates] regional clock gates on clk_core ([join $core_gates {, }]), five expected"
}

proc slack {pin side} {
  set path_ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    error "gate report: no [expr {$side eq "max" ? "setup" : "hold"}] check at [get_full_name $pin]"
  }
  set path_end [lindex $path_ends 0]
  if {[$path_end is_unconstrained]} {
    error "gate report: [get_full_name $pin] is unconstrained"
  }
  list [sta::time_sta_ui [$path_end slack]] [get_name [get_property $path_end endpoint_clock]]
}

# The enable register is every start point behind ENA, through any logic, and must be a flop.
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

proc enable_registers {pin} {
  global registers
  set names {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      error "gate report: the port [get_full_name $start] is behind [get_full_name $pin]"
    }
    set cell [get_cells -of_objects $start]
    if {![dict exists $registers [get_full_name $cell]]} {
      error "gate report: [get_full_name $start] behind [get_full_name $pin] is no register"
    }
    lappend names "[get_full_name $cell] ([get_property $cell ref_name])"
  }
  if {![llength $names]} {
    error "gate report: nothing drives [get_full_name $pin]"
  }
  lsort -unique $names
}

# The enable of each of the five regional gates on clk_core is one register with nothing but buffers
# between.
set failures 0
set rows {}
foreach gate $gates {
  set enable [get_pins $gate/ENA]
  lassign [slack $enable max] setup clock
  lassign [slack $enable min] hold
  set starts [enable_registers $enable]
  if {$gate in $core_gates} {
    set source [source_of $enable]
    if {![dict exists $registers $source]} {
      puts "gate report: $source drives $gate/ENA, which takes a register with no logic between"
      incr failures
    }
  }
  if {$gate in $regional} {
    set register [join $starts ", "]
  } else {
    set register [llength $starts]
  }
  if {$setup < 0 || $hold < 0} {
    incr failures
  }
  lappend rows [list $gate $clock [dict get $parents $gate] $register [format %.1f $setup] [format %.1f $hold]]
}

# TABLES
proc cell {first text} {
  puts [format "   %s - %s" [expr {$first ? "*" : " "}] $text]
}
puts "gate report: $database, $parasitics, mode $mode, corner $corner"
puts ""
puts ".. list-table:: Clock gate enables at $corner"
puts "   :header-rows: 1"
puts ""
cell 1 gate
cell 0 clock
cell 0 "enable register"
cell 0 "setup slack (ps)"
cell 0 "hold slack (ps)"
foreach row $rows {
  lassign $row gate clock parent register setup hold
  if {$gate ni $regional} continue
  cell 1 "``$gate``"
  cell 0 $clock
  cell 0 $register
  cell 0 $setup
  cell 0 $hold
}
puts ""
puts ".. list-table:: Local clock gate enables at $corner"
puts "   :header-rows: 1"
puts ""
cell 1 gate
cell 0 "regional gate"
cell 0 "start points"
cell 0 "setup slack (ps)"
cell 0 "hold slack (ps)"
foreach row $rows {
  lassign $row gate clock parent register setup hold
  if {$gate in $regional} continue
  cell 1 "``$gate``"
  cell 0 "``$parent``"
  cell 0 $register
  cell 0 $setup
  cell 0 $hold
}
puts ""
puts "gate report: [llength $gates] gates, [expr {[llength $gates] - [llength $regional]}] of them local"
if {$failures} {
  puts "gate report: $failures gates miss setup or hold or have logic before a regional gate"
  exit 1
}
puts "gate report: every gate enable meets setup and hold"
