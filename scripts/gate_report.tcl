source flow/setup.tcl
source flow/corners.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$corner ni {SS TT FF}} {
  error "CORNER is SS, TT or FF, not $corner"
}
foreach file [list $database $spef] {
  if {![file readable $file]} {
    error "gate report: no file $file"
  }
}

# DESIGN AT ONE CORNER
read_db $database
read_corner_libraries [list {} $corner]
set_wire_parasitics
set_wire_rc -clock -layer M5
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]

# GATES
# The setup and hold arcs of the ICG's ENA pin against CLK are the gating checks, and CLK is the
# trunk-tap clock of the leg.
set gates [lsort [lmap gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {get_full_name $gate}]]
set core_gates [lsearch -all -inline -not $gates *_obs.*]
if {[llength $core_gates] != 5} {
  error "gate report: [llength $core_gates] clock gates on clk_core ([join $core_gates {, }]), five expected"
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
      lappend names [get_full_name $start]
      continue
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

set rows {}
foreach gate $gates {
  set enable [get_pins $gate/ENA]
  lassign [slack $enable max] setup clock
  lassign [slack $enable min] hold
  lappend rows [list $gate $clock [join [enable_registers $enable] ", "] [format %.1f $setup] [format %.1f $hold]]
}

# TABLE
proc cell {first text} {
  puts [format "   %s - %s" [expr {$first ? "*" : " "}] $text]
}
puts "gate report: $database, $spef, mode $mode, corner $corner"
puts ""
puts ".. list-table:: Clock gate enables at $corner"
puts "   :header-rows: 1"
puts ""
cell 1 gate
cell 0 clock
cell 0 "enable register"
cell 0 "setup slack (ps)"
cell 0 "hold slack (ps)"
set failures 0
foreach row $rows {
  lassign $row gate clock register setup hold
  cell 1 "``$gate``"
  cell 0 $clock
  cell 0 $register
  cell 0 $setup
  cell 0 $hold
  if {$setup < 0 || $hold < 0} {
    incr failures
  }
}
puts ""
if {$failures} {
  puts "gate report: $failures gates miss setup or hold"
  exit 1
}
puts "gate report: every gate enable meets setup and hold"
