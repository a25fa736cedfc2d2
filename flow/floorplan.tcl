source flow/setup.tcl

# NETLIST
read_physical_libraries
read_libraries
read_verilog $build/1_synth.v
link_design $design
set_dont_use $dont_use
set block [ord::get_db_block]

remove_buffers
source flow/scan_replace.tcl

read_constraints constraints/${design}_func.sdc
check_constraints

# OUTLINE
# The die is 1.6 times as wide as high. Its height was fixed at RTL freeze by 52% starting
# utilisation, counted as (standard cells + macros) / (core - keep-out), and later releases keep it so
# that the abstract stays the same. The keep-out takes 25% of the width and 30% of the height at the
# bottom-right corner. The core is inset by 2.16 um, which is on the row, site and M4 and M5 track
# grids. Widths are whole sites and heights whole rows.
set aspect 1.6
set utilisation 0.52
set height 144.720
set keepout_width_share 0.25
set keepout_height_share 0.30
set margin 2.16
set grid_x 0.054
set grid_y 0.27
set rail_width 0.018

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

set width [expr {round($aspect * $height / $grid_x) * $grid_x}]
set keepout_left [snap_down [expr {(1 - $keepout_width_share) * $width}] $grid_x]
set keepout_top [snap_up [expr {$keepout_height_share * $height + $rail_width / 2}] $grid_y]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set keepout_area [expr {($width - $margin - $keepout_left) * ($keepout_top - $margin)}]
set fill [expr {($cell_area + $macro_area) / ($core_area - $keepout_area)}]
if {$fill > $utilisation} {
  error [format "outline: the netlist fills %.2f%% of the frozen outline, above %.0f%%" [expr {100 * $fill}] [expr {100 * $utilisation}]]
}

puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: die %.3f x %.3f um, keep-out x >= %.3f, y <= %.3f, utilisation %.2f%%" \
  $width $height $keepout_left $keepout_top [expr {100 * $fill}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_wire_parasitics

# KEEP-OUT
# It is a hard placement blockage. M1 to M7 are obstructed for routing, and M8 and M9 too, so that the
# supply mesh stays out. The rail on the top edge belongs to the rows on its left, so the M1 and M2
# obstructions end half a rail lower, and the top edge lies at least half a rail above 30% of the height.
# The rows are cut back to its left edge, and so is the first row above it: that row's lower rail would
# be fed from its left end only, since the straps stop at the keep-out (10% drop in the first routed run).
set units [$block getDbUnitsPerMicron]
set keepout [list [expr {round($keepout_left * $units)}] 0 [expr {round($width * $units)}] [expr {round($keepout_top * $units)}]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2

set row_height [expr {round($grid_y * $units)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 + $row_height || [$box xMax] <= $keepout_x1} continue
  set site [$row getSite]
  set sites [expr {($keepout_x1 - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

odb::dbBlockage_create $block {*}$keepout
set tech [ord::get_db_tech]
set rail_margin [expr {round($rail_width / 2 * $units)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set top [expr {$layer in {M1 M2} ? $keepout_y2 - $rail_margin : $keepout_y2}]
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x1 $keepout_y1 $keepout_x2 $top
}

save_stage 2_1_outline
