source flow/setup.tcl
load_stage 2_2_macros
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($units)}]
set die_height [expr {[[$block getDieArea] yMax] / double($units)}]

# PIN ORDERS
# Left and right edges are listed top to bottom, top and bottom edges left to right. A bus written as
# name[high:low] stands for its bits in that order.
set deframer {
  bb_slot
  bb_slot_tx
  bb_valid
  bb_ready
  bb_i[15:0]
  bb_q[15:0]
}

set serializer {
  ser_data[0:7]
  rst_core_n
  clk_core
}

set observation {
  obs_valid
  obs_data[31:16]
  clk_obs
  rst_obs_n
  obs_data[15:0]
}

set scan {
  scan_en
  test_mode
  scan_in[0:15]
  scan_out[0:15]
}

set ring {
  ring_out_valid
  ring_out_data[7:0]
  rst_ring_n
  clk_ring
  ring_in_valid
  ring_in_data[7:0]
}

proc expand {table} {
  set names {}
  foreach entry $table {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}

# PLACEMENT
# Edge pins are on M4 (left, right) and M5 (top, bottom), centred on a track of their layer. The
# step is a whole number of tracks.
set track_offset 0.012
set track_pitch 0.048
set pin_length 0.6
set pin_width 0.024

proc on_track {value} {
  global track_offset track_pitch
  expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}
}

proc place_edge {edge table start step} {
  global die_width die_height pin_length pin_width
  set position [on_track $start]
  foreach name [expand $table] {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "pins: no port $name"
    }
    switch $edge {
      left   { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size [list $pin_length $pin_width] -force_to_die_boundary }
      right  { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size [list $pin_length $pin_width] -force_to_die_boundary }
      bottom { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size [list $pin_width $pin_length] -force_to_die_boundary }
      top    { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size [list $pin_width $pin_length] -force_to_die_boundary }
    }
    set position [on_track [expr {$position + $step}]]
  }
}

# Deframer pins are centred on the ingress, below the gain tables.
set table_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set table_bottom [expr {min($table_bottom, [[$inst getBBox] yMin] / double($units))}]
  }
}
set pitch 0.96
set span [expr {$pitch * ([llength [expand $deframer]] - 1)}]
place_edge left $deframer [expr {$table_bottom / 2 + $span / 2}] -$pitch

# Serializer pins end next to the keep-out, with the clock nearest to it.
set keepout_left [expr {0.75 * $die_width}]
set pitch 1.44
set span [expr {$pitch * ([llength [expand $serializer]] - 1)}]
place_edge bottom $serializer [expr {$keepout_left - 2.0 - $span}] $pitch

# Observation pins are centred over the feedback capture row.
set row_left $die_width
set row_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set row_left [expr {min($row_left, [[$inst getBBox] xMin] / double($units))}]
    set row_right [expr {max($row_right, [[$inst getBBox] xMax] / double($units))}]
  }
}
set span [expr {$pitch * ([llength [expand $observation]] - 1)}]
place_edge top $observation [expr {($row_left + $row_right - $span) / 2}] $pitch

# Scan pins are centred on the left half of the top edge.
set span [expr {$pitch * ([llength [expand $scan]] - 1)}]
place_edge top $scan [expr {($die_width / 2 - $span) / 2}] $pitch

# Ring pins start just above the keep-out.
set keepout_top [expr {0.30 * $die_height}]
set pitch 0.96
set span [expr {$pitch * ([llength [expand $ring]] - 1)}]
place_edge right $ring [expr {$keepout_top + 4.0 + $span}] -$pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: not placed: $unplaced"
}

save_stage 2_3_pins
