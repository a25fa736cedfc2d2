source flow/setup.tcl
source flow/corners.tcl
set_thread_count 1

# DESIGN AT THE SLOW CORNER
read_db $::env(DATABASE)
read_corner_libraries {{} SS}
set_wire_parasitics
set_wire_rc -clock -layer M5

# PARASITICS
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics: $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, no SPEF given"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# NET ACTIVITY
# The SAIF writer of Verilator counts the duration and the low time from time 0, and a toggle for
# every net that is high when the trace starts. The duration and low times are taken over the
# window, and a net that stays high loses that toggle. Net names are compared without escapes,
# which the database puts before the brackets of an escaped name and the SAIF before those of a
# bus bit.
proc plain {name} {
  regsub -all {\\(.)} $name {\1}
}

set window_start [expr {$::env(WINDOW_START_NS) * 1000}]
set scope {}
set nets [dict create]
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)} $line -> end]} {
    set duration [expr {$end - $window_start}]
  } elseif {[regexp {^( *)\(INSTANCE (\S+)} $line -> indent name]} {
    set scope [lrange $scope 0 [string length $indent]-2]
    lappend scope $name
  } elseif {$scope eq {rxslot_activity dpd_tx_tb dut}
            && [regexp {^ *\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$} $line -> name high toggles]} {
    if {$high == $duration && $toggles == 1} {
      set toggles 0
    }
    dict set nets [plain $name] [list $high $toggles]
  }
}
close $file
if {![info exists duration] || $duration <= 0} {
  error "activity: no window duration in $::env(ACTIVITY)"
}

# NET COVERAGE
set block [ord::get_db_block]
set total 0
set found 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] == 0} continue
  incr total
  if {[dict exists $nets [plain [$net getName]]]} {
    incr found
  }
}
set share [expr {$total ? 100.0 * $found / $total : 0.0}]
puts [format "activity: %d of %d nets in the SAIF (%.2f%%)" $found $total $share]
if {$share < 99.0} {
  error "activity: fewer than 99% of the nets have simulated activity"
}

# CLOCK GATES
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set key [plain [[[$inst findITerm GCLK] getNet] getName]]
  if {![dict exists $nets $key]} {
    error "activity: no activity on the output of clock gate [$inst getName]"
  }
  puts "clock gate [plain [$inst getName]] output edges: [lindex [dict get $nets $key] 1]"
}

# PIN ACTIVITY
# OpenSTA takes SAIF activity at the pins of cells, so every pin gets the activity of its net. It
# finds an instance by the name as the database keeps it, escapes included, and a pin or port with
# the brackets of its bit escaped.
proc saif_entry {name activity} {
  lassign $activity high toggles
  set name [regsub -all {[][]} [plain $name] {\\&}]
  return "  ($name (T0 [expr {$::duration - $high}]) (T1 $high) (TZ 0) (TX 0) (TB 0) (TC $toggles))\n"
}

set pins $::env(PIN_ACTIVITY)
set file [open $pins w]
puts $file "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1ps)"
puts $file "(DURATION $duration)\n(INSTANCE dut\n (NET"
foreach bterm [$block getBTerms] {
  set key [plain [[$bterm getNet] getName]]
  if {[dict exists $nets $key]} {
    puts -nonewline $file [saif_entry [$bterm getName] [dict get $nets $key]]
  }
}
puts $file " )"
foreach inst [$block getInsts] {
  set entries {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set key [plain [$net getName]]
    if {[dict exists $nets $key]} {
      append entries [saif_entry [[$iterm getMTerm] getName] [dict get $nets $key]]
    }
  }
  if {$entries ne ""} {
    puts $file " (INSTANCE [$inst getName]\n (NET\n$entries )\n )"
  }
}
puts $file ")\n)"
close $file

read_saif -scope dut $pins
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "activity: no annotation counts from OpenSTA"
}
if {$unannotated > 0.01 * ($annotated + $unannotated)} {
  report_activity_annotation -report_unannotated
  error "activity: $unannotated of [expr {$annotated + $unannotated}] pins without activity"
}

# POWER
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total_power]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro_power]} {
  error "power: no Total or Macro line in the power report"
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
puts [format "macros: %d left out, %.3f mW" $macros [expr {$macro_power * 1e3}]]
puts [format "standard cells: %.4f mW" [expr {($total_power - $macro_power) * 1e3}]]
