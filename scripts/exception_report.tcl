source flow/setup.tcl
source flow/corners.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_${mode}.sdc"}]
if {$corner ni {SS TT FF}} {
  error "CORNER is SS, TT or FF, not $corner"
}
foreach file [list $database $spef $sdc] {
  if {![file readable $file]} {
    error "exception report: no file $file"
  }
}

# DESIGN AT ONE CORNER
read_db $database
read_corner_libraries [list {} $corner]
set_wire_parasitics
set_wire_rc -clock -layer M5
read_spef $spef

# CONSTRAINTS WITH THEIR EXCEPTIONS
# Each exception command is recorded with its objects while the SDC is read.
set recorded {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_clock_groups set_disable_timing}
set exceptions {}
foreach command $recorded {
  rename ::$command ::recorded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args]
    uplevel 1 ::recorded_COMMAND $args
  }]
}
set ::clock_tree_built 1
set failed [catch {read_constraints $sdc} message]
foreach command $recorded {
  rename ::$command {}
  rename ::recorded_$command ::$command
}
if {$failed} {
  error "exception report: $message"
}
set_propagated_clock [all_clocks]

# The scan-mode constant on the gates' test enable stops OpenSTA from passing an edge through them.
# The gates are open in that mode, so the constant is taken off as in the flow, and its own row is
# measured against a session without it.
set lifted {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  set lifted test_mode
}

# WRITTEN REASONS
# Each recorded command is matched to the next line of the SDC that starts with its name, and its reason
# is the comment block above it, read across the variable settings between them. Section labels in
# capitals are not part of it.
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set next 0
proc reason {command} {
  global lines next
  set index [lsearch -start $next -regexp $lines "^\\s*$command\\s"]
  if {$index < 0} {
    error "exception report: no line of the SDC for the $command recorded"
  }
  set next [expr {$index + 1}]
  set words {}
  for {set i [expr {$index - 1}]} {$i >= 0} {incr i -1} {
    set line [string trim [lindex $lines $i]]
    if {[regexp {^#\s*(.*)$} $line -> comment]} {
      if {[regexp {^[A-Z0-9 ,_/]+$} $comment]} break
      set words [linsert $words 0 $comment]
    } elseif {![regexp {^set\s} $line]} {
      break
    }
  }
  set text [string trim [lindex $lines $index]]
  if {![llength $words]} {
    error "exception report: '$text' has no written reason"
  }
  list $text $index [join $words " "]
}

# COVERAGE
proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}
}

# {endpoint {launch capture constrained}} for the worst path to each endpoint that the given options match.
proc endpoints {options side unconstrained} {
  set found {}
  set flags [expr {$unconstrained ? "-unconstrained" : ""}]
  foreach path_end [find_timing_paths {*}$options -path_delay $side {*}$flags \
                      -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path_end endpoint]]
    dict set found $name [list [clock_name [get_property $path_end startpoint_clock]] \
      [clock_name [get_property $path_end endpoint_clock]] [expr {![$path_end is_unconstrained]}]]
  }
  return $found
}

proc same_clock {found} {
  set count 0
  dict for {name clocks} $found {
    lassign $clocks launch capture
    if {$launch ne "" && $launch eq $capture} {
      incr count
    }
  }
  return $count
}

proc timed_endpoints {} {
  dict merge [endpoints {} max 0] [endpoints {} min 0]
}

# Path options and the analysis side of one exception command.
proc path_options {command arguments} {
  set options {}
  set sides {max min}
  set keep {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from - -to - -through {
        lappend options $word [lindex $arguments [incr i]]
        lappend keep $word [lindex $arguments $i]
      }
      -setup {
        set sides max
        lappend keep $word
      }
      -hold {
        set sides min
        lappend keep $word
      }
      -ignore_clock_latency - -end - -start - -reset_path {}
      default {
        if {[string match -* $word]} {
          error "exception report: option $word of $command is not handled"
        }
      }
    }
  }
  switch -- $command {
    set_max_delay {set sides max}
    set_min_delay {set sides min}
    set_multicycle_path {
      if {"-hold" ni $arguments} {
        set sides max
        set keep [concat -setup [lsearch -all -inline -not $keep -setup]]
      }
    }
  }
  list $options $sides $keep
}

# Path delays and multicycles stay in force and their own paths are asked for. A false path hides
# what it covers, so each is taken out in turn, after the others have been counted, and the paths
# that it matched are asked for, with those that carry no check of that side. A case constant is
# counted by the endpoints that are timed without it and not with it. The launch and capture clocks
# are those of the worst path to each endpoint, and a path from an unclocked port or to a port
# without an output delay has no clock at that end.
set exceptions [lmap exception $exceptions {concat $exception [reason [lindex $exception 0]]}]
set rows {}
set excepted {}
set order [concat [lsearch -all -inline -not -index 0 $exceptions set_false_path] \
  [lsearch -all -inline -index 0 $exceptions set_false_path]]
foreach exception $order {
  lassign $exception command arguments text line why
  switch -- $command {
    set_max_delay - set_min_delay - set_multicycle_path {
      lassign [path_options $command $arguments] options sides
      set found {}
      foreach side $sides {
        dict for {name clocks} [endpoints $options $side 0] {
          dict set found $name $clocks
        }
      }
    }
    set_false_path {
      lassign [path_options $command $arguments] options sides keep
      unset_path_exceptions {*}$keep
      set found {}
      foreach side $sides {
        dict for {name clocks} [endpoints $options $side 1] {
          dict set found $name $clocks
        }
      }
    }
    set_case_analysis {
      lassign $arguments value objects
      if {[get_name $objects] in $lifted} {
        set without [timed_endpoints]
        set_case_analysis $value $objects
        set with [timed_endpoints]
        unset_case_analysis $objects
      } else {
        set with [timed_endpoints]
        unset_case_analysis $objects
        set without [timed_endpoints]
        set_case_analysis $value $objects
      }
      set found [dict filter $without script {name clocks} {expr {![dict exists $with $name]}}]
    }
    default {
      error "exception report: $command is not measured"
    }
  }
  if {$command ne "set_case_analysis"} {
    if {![dict size $found]} {
      error "exception report: '$text' matches no path"
    }
    foreach name [dict keys $found] {
      dict set excepted $name 1
    }
  }
  lappend rows [list $line $text [dict size $found] [same_clock $found] $why]
  puts stderr [format "%6d %6d  %s" [dict size $found] [same_clock $found] $text]
}
if {![llength $rows]} {
  error "exception report: no exception in $sdc"
}

# TABLE
proc cell {first text} {
  puts [format "   %s - %s" [expr {$first ? "*" : " "}] $text]
}
puts "exception report: $database, $spef, mode $mode, corner $corner"
puts ""
puts ".. list-table:: Exceptions of the $mode mode"
puts "   :header-rows: 1"
puts ""
cell 1 mode
cell 0 exception
cell 0 endpoints
cell 0 "same clock"
cell 0 reason
foreach row [lsort -integer -index 0 $rows] {
  lassign $row line text count same why
  cell 1 $mode
  cell 0 "``$text``"
  cell 0 $count
  cell 0 $same
  cell 0 $why
}
puts ""
puts "exception report: [dict size $excepted] endpoints under a path exception in the $mode mode"
