source flow/setup.tcl
load_stage 2_1_outline
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MACROS BY MASTER
# Instance names sort in table, word and macro order, so the n-th name is table t = n or capture macro n.
set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend found [$master getName] [$inst getName]
  }
}
foreach {master count} {fakeram7_256x32 6 fakeram7_128x64 4 fakeregfile_128x64 4} {
  if {![dict exists $found $master] || [llength [dict get $found $master]] != $count} {
    error "macros: expected $count of $master"
  }
}
set tables [lsort -dictionary [dict get $found fakeram7_256x32]]
set references [lsort -dictionary [dict get $found fakeram7_128x64]]
set feedbacks [lsort -dictionary [dict get $found fakeregfile_128x64]]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set die_width [expr {[[$block getDieArea] xMax] / double($units)}]
set die_height [expr {[[$block getDieArea] yMax] / double($units)}]

# GEOMETRY
# Macro pins are all on the left edge in R0. A facing pair puts its left macro in MY and its right one
# in R0, so both pin edges face a channel that holds the port registers and about five hold buffers
# an input. Rows of macros are 2.16 um apart, on the row and M4 track grid.
set channel 8.64
set row_gap 2.16
set grid_y 2.16

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Places a row of facing pairs from x, left to right, with its top at y, and returns its right edge.
proc place_pairs {names x top} {
  global channel grid_y
  foreach {left right} $names {
    lassign [size_of $left] width height
    set y [snap_down [expr {$top - $height}] $grid_y]
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $channel}]
    place_macro -macro_name $right -location [list $x $y] -orientation R0
    set x [expr {$x + $width}]
  }
  return $x
}

proc pairs_width {names} {
  global channel
  set total 0
  foreach {left right} $names {
    set total [expr {$total + [lindex [size_of $left] 0] + [lindex [size_of $right] 0] + $channel}]
  }
  return $total
}

# GAIN TABLES
# Top left, each tap's two copies face each other: T0 and T1, T2 and T3, T4 and T5.
place_pairs $tables $core_left $core_top

# FEEDBACK CAPTURE
# One row under the observation pins, flush with the top-right corner of the core.
set feedback_left [expr {$core_right - [pairs_width $feedbacks]}]
place_pairs $feedbacks $feedback_left $core_top

# REFERENCE CAPTURE
# Two facing pairs stacked below the feedback row, on the left of the capture region so that they
# border the adaptation. The capture region is about 70 um wide.
set capture_width 70.0
set reference_left [expr {$core_right - $capture_width}]
set feedback_height [lindex [size_of [lindex $feedbacks 0]] 1]
set reference_height [lindex [size_of [lindex $references 0]] 1]
set top [expr {[snap_down [expr {$core_top - $feedback_height}] $grid_y] - $row_gap}]
place_pairs [lrange $references 0 1] $reference_left $top
set top [expr {[snap_down [expr {$top - $reference_height}] $grid_y] - $row_gap}]
place_pairs [lrange $references 2 3] $reference_left $top

# LEGALITY
# Every macro is fixed inside the core, R0 or MY, on the manufacturing grid, clear of the other macros
# and of the keep-out with its row halo.
set keepout_left [expr {0.75 * $die_width}]
set keepout_top [expr {0.30 * $die_height}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach name [concat $tables $feedbacks $references] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set problem ""
  if {[$inst getOrient] ni {R0 MY}} {
    set problem "orientation [$inst getOrient]"
  } elseif {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    set problem "outside the core"
  } elseif {[lindex [$inst getLocation] 0] % $grid || [lindex [$inst getLocation] 1] % $grid} {
    set problem "off the manufacturing grid"
  } elseif {$x2 > $keepout_left * $units - 2000 && $y1 < $keepout_top * $units + 2000} {
    set problem "in the keep-out"
  }
  foreach {other other_box} $boxes {
    lassign $other_box ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      set problem "overlaps $other"
    }
  }
  if {$problem ne ""} {
    error "macros: $name $problem"
  }
  lappend boxes $name [list $x1 $y1 $x2 $y2]
  puts [format "macros: %-40s %-20s %-2s at %8.3f %8.3f" $name [[$inst getMaster] getName] [$inst getOrient] \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
}

save_stage 2_2_macros
