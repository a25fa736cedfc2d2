source flow/setup.tcl
source flow/corners.tcl
set reports $build/reports
file mkdir $reports

# LIBRARIES AT BOTH CORNERS
# Tree, repair and hold see the slow and the fast corner in one session.
read_db $build/3_place.odb
read_corner_libraries {slow SS fast FF}
set_dont_use $dont_use
set_wire_parasitics
read_constraints constraints/${design}_func.sdc

# Clock wires are estimated on M5, where the trunk and the upper tree levels run, in place of the
# platform's 51 ohm/um for every clock wire.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# HELPERS
proc microns {value} {
  expr {round($value * $::units)}
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[microns $x] - [$master getWidth] / 2}] [expr {[microns $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Centre of the flops on a net, in um. Macro pins are left out.
proc flop_centroid {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} continue
    lassign [$iterm getAvgXY] valid x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    error "no flops on [$net getName]"
  }
  list [expr {$sum_x / $count / $::units}] [expr {$sum_y / $count / $::units}]
}

proc add_buffer {name cell input_net x y} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  place_at $inst $x $y
  return $inst
}

# A point just inside the core next to a port, in um.
proc entry_point {port} {
  set box [lindex [[lindex [[$::block findBTerm $port] getBPins] 0] getBoxes] 0]
  set core [$::block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
  set x [expr {min(max($x, [$core xMin] / double($::units) + 1.0), [$core xMax] / double($::units) - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / double($::units) + 1.0), [$core yMax] / double($::units) - 1.0)}]
  list $x $y
}

proc is_buffer {cell} {
  regexp {^(BUF|INV|HB)} [get_property $cell ref_name]
}

# Late rising arrival at a pin, in ps. Both corners are loaded, so this is the slow one.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc slew {pin} {
  get_property $pin slew_max
}

# Sinks below a clock net: every input that is not a buffer or a clock gate, through buffers.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_buffer $cell]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {![string match ICG* [get_property $cell ref_name]]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

proc spread {pins} {
  set times [lmap pin $pins {arrival $pin}]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

source flow/cts_gates.tcl

# CLOCK GATES
# Each region's gate is found on the clk_core net and placed at the centre of the flops that it clocks.
# Gates and every clock buffer take the SLVT flavour, which keeps the trunk and the trees within the
# insertion target at the slow corner.
set core_net [[$block findBTerm clk_core] getNet]
set regions {}
set leg_flops {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_gate_([a-z]+)\.} [$inst getName] -> region]} {
    dict set regions $region $inst
  } else {
    lappend leg_flops $iterm
  }
}
if {[lsort [dict keys $regions]] ne {adp cap ctl mod tbl}} {
  error "clock gates found for [dict keys $regions], five expected"
}

foreach region [dict keys $regions] {
  set gate [dict get $regions $region]
  set gated_net [[$gate findITerm GCLK] getNet]
  dict set gated_nets $region [$gated_net getName]
  $gate swapMaster [master ICGx2_ASAP7_75t_SL]
  lassign [flop_centroid $gated_net] x y
  dict set taps $region [list $x $y]
  place_at $gate $x $y
  puts [format "tap %s: %s at (%.1f, %.1f), %d pins" $region [$gated_net getName] $x $y [$gated_net getITermCount]]
}


# LOCAL GATES OFF
local_gates_off

# TRUNK
# The port sits on the bottom edge left of the keep-out. The entry buffer drives the trunk to the die
# centre, and the centre buffer drives one leg buffer for each gate. The leg buffers stand a few
# microns from the centre towards their gates, so that each leg's long wire has its own driver, whose
# size sets the leg's delay.
lassign [entry_point clk_core] entry_x entry_y
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]

set entry [add_buffer clk_core_entry BUFx16f_ASAP7_75t_SL $core_net $entry_x $entry_y]
set centre [add_buffer clk_core_centre BUFx16f_ASAP7_75t_SL [[$entry findITerm Y] getNet] $centre_x $centre_y]
set centre_net [[$centre findITerm Y] getNet]
$core_net setSigType CLOCK
[[$entry findITerm Y] getNet] setSigType CLOCK

set leg_offset 4.0
foreach region [dict keys $regions] {
  lassign [dict get $taps $region] tap_x tap_y
  set length [expr {hypot($tap_x - $centre_x, $tap_y - $centre_y)}]
  set x [expr {$centre_x + $leg_offset * ($tap_x - $centre_x) / $length}]
  set y [expr {$centre_y + $leg_offset * ($tap_y - $centre_y) / $length}]
  set leg [add_buffer clk_core_leg_$region BUFx12f_ASAP7_75t_SL $centre_net $x $y]
  set gate_clock [[dict get $regions $region] findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect [[$leg findITerm Y] getNet]
  dict set legs $region $leg
}

# The controller leg's enable flop is clocked from the trunk. It moves to the centre, onto the centre
# net, and gets a delay chain after the tree so that its arrival joins the others.
foreach iterm $leg_flops {
  $iterm disconnect
  $iterm connect $centre_net
  place_at [$iterm getInst] $centre_x [expr {$centre_y + 3.0}]
}

# OBSERVATION CLOCK ENTRY
# clk_obs splits at its entry buffer into the ungated branch (reset and enable synchronisers) and the
# obs gate, which goes to the centre of the flops that it clocks.
set obs_net [[$block findBTerm clk_obs] getNet]
lassign [entry_point clk_obs] obs_x obs_y
set obs_loads [$obs_net getITerms]
set obs_entry [add_buffer clk_obs_entry BUFx12f_ASAP7_75t_SL $obs_net $obs_x $obs_y]
set obs_branch [[$obs_entry findITerm Y] getNet]
set obs_ungated {}
foreach iterm $obs_loads {
  $iterm disconnect
  $iterm connect $obs_branch
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set obs_gate $inst
  } else {
    lappend obs_ungated "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
set obs_gated_net [[$obs_gate findITerm GCLK] getNet]
$obs_gate swapMaster [master ICGx2_ASAP7_75t_SL]
lassign [flop_centroid $obs_gated_net] x y
place_at $obs_gate $x $y
$obs_net setSigType CLOCK

detailed_placement
estimate_parasitics -placement

# LEG BALANCE
# The longest regional leg with a BUFx12f sets the target. The other regional leg buffers are sized
# to meet it. The controller's gate keeps a BUFx12f and moves along the line from the centre through
# its flops' centre until its leg meets the target, halving the distance each step.
set leg_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set leg_slew_limit 60.0

proc gate_pin {region side} {
  get_pins [[dict get $::regions $region] getName]/[expr {$side eq "input" ? "CLK" : "GCLK"}]
}

# Sizes each leg buffer in turn to the arrival closest to the target at the gate pin of the given side.
proc size_legs {regions_to_size side target} {
  global legs leg_sizes leg_slew_limit
  foreach region $regions_to_size {
    set leg [dict get $legs $region]
    set pin [gate_pin $region $side]
    set best [[$leg getMaster] getName]
    set best_error [expr {abs([arrival $pin] - $target)}]
    foreach size $leg_sizes {
      $leg swapMaster [master $size]
      set error [expr {abs([arrival $pin] - $target)}]
      if {$error < $best_error && [slew [gate_pin $region input]] <= $leg_slew_limit} {
        set best $size
        set best_error $error
      }
    }
    $leg swapMaster [master $best]
    puts [format "leg %s: %s, %.1f ps against %.1f" $region $best [arrival $pin] $target]
  }
}

set target 0.0
foreach region {tbl mod cap adp} {
  set target [expr {max($target, [arrival [gate_pin $region input]])}]
}

set ctl_gate [dict get $regions ctl]
lassign [dict get $taps ctl] ctl_x ctl_y
set ctl_length [expr {abs($ctl_x - $centre_x) + abs($ctl_y - $centre_y)}]
set low 0.0
set high [expr {2.0 * $ctl_length}]
for {set step 0} {$step < 7} {incr step} {
  set share [expr {($low + $high) / 2.0 / $ctl_length}]
  place_at $ctl_gate [expr {$centre_x + $share * ($ctl_x - $centre_x)}] [expr {$centre_y + $share * ($ctl_y - $centre_y)}]
  estimate_parasitics -placement
  if {[arrival [gate_pin ctl input]] > $target} {
    set high [expr {($low + $high) / 2.0}]
  } else {
    set low [expr {($low + $high) / 2.0}]
  }
}
puts [format "leg ctl: gate at %.0f%% of the way to its flops" [expr {100 * $share}]]
detailed_placement
estimate_parasitics -placement
size_legs {tbl mod cap adp} input $target
estimate_parasitics -placement
foreach region [dict keys $regions] {
  puts [format "leg %s: gate input %.1f ps, slew %.1f ps" $region [arrival [gate_pin $region input]] [slew [gate_pin $region input]]]
}

# RING CLOCK ENTRY
# The ring's tree hangs from a buffer at its port. Left to the tree builder, the root buffer stood at
# the centre of the ring flops and the port drove it over about 110 um (192 ps of slew at SS).
set ring_net [[$block findBTerm clk_ring] getNet]
set ring_loads [$ring_net getITerms]
lassign [entry_point clk_ring] ring_x ring_y
set ring_entry [add_buffer clk_ring_entry BUFx12f_ASAP7_75t_SL $ring_net $ring_x $ring_y]
set ring_tree_net [[$ring_entry findITerm Y] getNet]
foreach iterm $ring_loads {
  $iterm disconnect
  $iterm connect $ring_tree_net
}
$ring_net setSigType CLOCK
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK PINS OFF
# The tree builder would put the macros on a tree of their own about 150 ps early, so their clock pins
# leave the gated nets now and join their region's register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} continue
    set name [$net getName]
    if {$name in [dict values $gated_nets] || $net eq $obs_gated_net} {
      lappend sram_pins [list $iterm $name]
      $iterm disconnect
    }
  }
}
puts "sram clock pins taken off: [llength $sram_pins]"

# CLOCK TREES
# Only the gated nets and the ring entry's net get trees, so the trunk above the gates stays as placed.
set tree_nets [concat [dict values $gated_nets] [list [$obs_gated_net getName] [$ring_tree_net getName]]]
# Leaf clusters span at most 50 um: at 80 um some leaf buffers drove clock pins at 72 ps at the
# typical corner, over the 60 ps limit.
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 60 \
  -dont_use_dummy_load \
  -apply_ndr none
set_propagated_clock [all_clocks]

# The tree builder moves the ring's entry buffer to the root of its tree, 110 um from the port, so
# it goes back to the port.
place_at $ring_entry $ring_x $ring_y

# REGIONAL GATES BACK
regional_gates_back

# RING ROOT REPEATERS
# The root buffer stands at the centre of the ring flops, and the entry buffer alone drove the wire
# to it, 128 ps of slew at SS once routed. Repeaters now split that wire every 60 um or less, along a
# path that leaves the port level and then turns to the root, which passes below the capture macros.
set ring_root_pins [lmap iterm [$ring_tree_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $ring_root_pins] != 1} {
  error "clk_ring entry drives [llength $ring_root_pins] pins, one root buffer expected"
}
set ring_root_pin [lindex $ring_root_pins 0]
lassign [$ring_root_pin getAvgXY] valid root_x root_y
set root_x [expr {$root_x / double($units)}]
set root_y [expr {$root_y / double($units)}]
set level [expr {abs($root_x - $ring_x)}]
set length [expr {$level + abs($root_y - $ring_y)}]
set repeaters [expr {int(ceil($length / 60.0)) - 1}]
set previous $ring_tree_net
$ring_root_pin disconnect
for {set i 1} {$i <= $repeaters} {incr i} {
  set along [expr {$length * $i / ($repeaters + 1)}]
  if {$along <= $level} {
    set x [expr {$ring_x + ($root_x > $ring_x ? $along : -$along)}]
    set y $ring_y
  } else {
    set x $root_x
    set y [expr {$ring_y + ($root_y > $ring_y ? 1 : -1) * ($along - $level)}]
  }
  set repeater [add_buffer clk_ring_repeater_$i BUFx12f_ASAP7_75t_SL $previous $x $y]
  set previous [[$repeater findITerm Y] getNet]
}
$ring_root_pin connect $previous
detailed_placement
estimate_parasitics -placement

# Worst slew at SS over every pin of a clock tree, through its buffers.
proc tree_slew {net} {
  set worst 0.0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach pin [get_pins -quiet -of_objects $current] {
      set worst [expr {max($worst, [slew $pin])}]
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "input" && [is_buffer $cell]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $worst
}
puts [format "clk_ring root: %.0f um from the entry, %d repeaters, worst slew in the tree %.1f ps" \
  $length $repeaters [tree_slew [get_nets [$ring_net getName]]]]

# LEAVES
# A leaf buffer drives a net with a sink that is not a buffer.
proc leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set leaf 0
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_buffer $cell]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      set driver [get_pins -of_objects $current -filter "direction == output"]
      if {[llength $driver]} {
        lappend leaves [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      }
    }
  }
  return $leaves
}

# SRAMS JOIN THEIR TREES
# The macro models hold every input for 50 ps after the clock. A buffer at the pin fed straight from
# the branch above the nearest leaf drove its clock pin about 50 ps after the flops that launch into
# it at FF, since the branch then carried the long wire to the macro, and hold repair put 929 buffers
# in front of the macro inputs. The pin keeps its own buffer, but a feed buffer now stands beside the
# leaf's parent, shares its input and drives the wire, so the macro sees the same number of stages as
# the flops of that leaf and no long wire on a branch.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on [$net getName]"
}

set sram_count 0
set sram_sinks {}
foreach item $sram_pins {
  lassign $item iterm name
  lassign [$iterm getAvgXY] valid pin_x pin_y
  set nearest ""
  set best 1e12
  foreach leaf [leaf_buffers [get_nets $name]] {
    lassign [[$leaf findITerm Y] getAvgXY] valid x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer below $name"
  }
  set parent [driver_of [[$nearest findITerm A] getNet]]
  if {[$parent findITerm A] eq "NULL"} {
    error "leaf [$nearest getName] hangs from [$parent getName], not from a buffer"
  }
  lassign [[$parent findITerm Y] getAvgXY] valid x y
  set feed [add_buffer clk_sram_feed_[incr sram_count] BUFx12f_ASAP7_75t_SL [[$parent findITerm A] getNet] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
  set buffer [add_buffer clk_sram_$sram_count BUFx8_ASAP7_75t_SL [[$feed findITerm Y] getNet] \
    [expr {$pin_x / double($units) - 2.0}] [expr {$pin_y / double($units)}]]
  $iterm connect [[$buffer findITerm Y] getNet]
  lappend sram_sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
detailed_placement
estimate_parasitics -placement

# LEAF SLEW
# Routed leaves read up to 1.28 times their placement estimate at SS (runs: Closure run), so every
# leaf is built to 45 ps on the estimate, against the 58 ps that the routed clock pins may reach. A
# leaf over it takes the next size up. At BUFx16f it is split instead: a second buffer fed from the
# same branch takes the half of the sinks beyond the median along the longer side of their spread.
set leaf_slew_goal 45.0
set leaf_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

proc leaf_slew {leaf} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$leaf getName]/Y]] -filter "direction == input"] {
    set worst [expr {max($worst, [slew $pin])}]
  }
  return $worst
}

# Worst slew at SS over the input pins on the net that an instance drives.
proc driver_slew {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [slew $pin])}]
  }
  return $worst
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] valid x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms] / $::units}] [expr {$sum_y / [llength $iterms] / $::units}]
}

# A split buffer takes a name of its own, since a leaf may be split more than once.
set split_count 0
proc split_leaf {leaf} {
  set sinks {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] valid x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set kept [lmap sink [lrange $sinks 0 [expr {$half - 1}]] {lindex $sink 0}]
  set moved [lmap sink [lrange $sinks $half end] {lindex $sink 0}]
  lassign [centre_of $moved] x y
  set buffer [add_buffer clk_split_[incr ::split_count] BUFx8_ASAP7_75t_SL [[$leaf findITerm A] getNet] $x $y]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  $leaf swapMaster [master BUFx8_ASAP7_75t_SL]
  place_at $leaf {*}[centre_of $kept]
  return $buffer
}

# Each buffer in the list is sized up or split until its loads meet the goal. Buffers that a split
# creates join the list.
proc meet_slew {buffers} {
  global leaf_slew_goal leaf_sizes resized split
  while {[llength $buffers]} {
    set buffers [lassign $buffers leaf]
    if {[leaf_slew $leaf] <= $leaf_slew_goal} continue
    set size [lsearch $leaf_sizes [[$leaf getMaster] getName]]
    if {$size >= 0 && $size < [llength $leaf_sizes] - 1} {
      $leaf swapMaster [master [lindex $leaf_sizes [expr {$size + 1}]]]
      incr resized
      lappend buffers $leaf
    } elseif {[[[$leaf findITerm Y] getNet] getITermCount] > 2} {
      lappend buffers $leaf [split_leaf $leaf]
      incr split
      estimate_parasitics -placement
    } else {
      error [format "leaf %s drives one sink at %.1f ps" [$leaf getName] [leaf_slew $leaf]]
    }
  }
}

set leaves {}
foreach net $tree_nets {
  lappend leaves {*}[leaf_buffers [get_nets $net]]
}
set resized 0
set split 0
meet_slew $leaves

# The ring's leaves lie far apart, and behind its BUFx12f branch buffers their inputs read up to 90 ps
# at SS. Once the leaves are done, the branch buffers below the ring's root take the same check from
# the bottom up. A split adds a load to the branch above, so the check runs again until it changes
# nothing. The root buffer is not split, since that would load the repeaters, but moves to the centre
# of its loads and is sized.
proc branch_buffers {net} {
  set branches {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      set loads [get_pins -quiet -of_objects $output -filter "direction == input"]
      if {[llength [lmap load $loads {expr {[is_buffer [get_cells -of_objects $load]] ? [continue] : $load}}]]} continue
      if {[llength $loads] > 1} {
        set branches [linsert $branches 0 [sta::sta_to_db_inst $cell]]
      }
      lappend nets $output
    }
  }
  return $branches
}

set ring_root [$ring_root_pin getInst]
set changes -1
while {$changes != $resized + $split} {
  set changes [expr {$resized + $split}]
  meet_slew [branch_buffers [get_nets [[[$ring_root findITerm Y] getNet] getName]]]
}
set root_loads [lmap iterm [[[$ring_root findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
place_at $ring_root {*}[centre_of $root_loads]
estimate_parasitics -placement
foreach size {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
  if {[leaf_slew $ring_root] > $leaf_slew_goal} {
    $ring_root swapMaster [master $size]
    incr resized
  }
}
detailed_placement
estimate_parasitics -placement

proc leaf_summary {label} {
  set count 0
  foreach net $::tree_nets {
    incr count [llength [leaf_buffers [get_nets $net]]]
  }
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [slew $pin])}]
  }
  puts [format "%s: %d leaves, worst clock-pin slew %.1f ps at SS" $label $count $worst]
}
puts "leaf slew: $resized leaf and ring branch buffers resized, $split split"

# FEED DRIVERS
# Each SRAM feed adds a BUFx12f input to the net above its leaf's parent. The obs gate with four
# feeds and the table tree's first buffer with six read 67 ps at their loads at SS, so the driver of
# every net that a feed joined takes the next size up until its loads meet the leaf goal: a buffer
# up to BUFx24, a gate up to ICGx4.
set driver_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx24_ASAP7_75t_SL}
set gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
set feed_drivers {}
for {set i 1} {$i <= $sram_count} {incr i} {
  set driver [driver_of [[[$block findInst clk_sram_feed_$i] findITerm A] getNet]]
  if {$driver ni $feed_drivers} {
    lappend feed_drivers $driver
  }
}
foreach driver $feed_drivers {
  set name [[$driver getMaster] getName]
  set sizes [expr {[string match ICG* $name] ? $gate_sizes : $driver_sizes}]
  set size [lsearch $sizes $name]
  set before [driver_slew $driver]
  while {$size >= 0 && [driver_slew $driver] > $leaf_slew_goal && $size < [llength $sizes] - 1} {
    $driver swapMaster [master [lindex $sizes [incr size]]]
    estimate_parasitics -placement
  }
  puts [format "feed driver %s: %s, loads %.1f ps at SS, %.1f before" [$driver getName] \
    [[$driver getMaster] getName] [driver_slew $driver] $before]
}
leaf_summary "leaves before balancing"

# TREE BALANCE
# Every tree below a gate is first padded at its root so that its mean arrival meets the slowest
# tree's. Leaf buffers whose sinks still arrive early are then padded one by one. Padding never
# lifts a sink past the latest arrival of the domain.
proc pad {loads cell count} {
  set iterms [lmap pin $loads {sta::sta_to_db_pin $pin}]
  for {set i 0} {$i < $count} {incr i} {
    set net [[lindex $iterms 0] getNet]
    lassign [[lindex $iterms 0] getAvgXY] valid x y
    set buffer [add_buffer clk_pad_[incr ::pad_count] $cell $net [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    set iterms [list [$buffer findITerm A]]
    # A pad in front of a root drives every load of that root. As a BUFx2 in front of nine macro
    # feeds it gave their inputs 116 ps at SS, so each pad takes the next size up until its loads
    # meet the leaf goal.
    estimate_parasitics -placement
    set size 0
    while {[driver_slew $buffer] > $::leaf_slew_goal && $size < [llength $::pad_sizes] - 1} {
      $buffer swapMaster [master [lindex $::pad_sizes [incr size]]]
      estimate_parasitics -placement
    }
  }
}

set pad_cell BUFx2_ASAP7_75t_SL
set pad_sizes {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set pad_count 0
set skew_goal 60.0
set tree_sinks {}
foreach region [dict keys $regions] {
  dict set tree_sinks $region [tree_sinks [get_nets [dict get $gated_nets $region]]]
}
set means {}
dict for {region pins} $tree_sinks {
  dict set means $region [mean_arrival $pins]
}
set target [tcl::mathfunc::max {*}[dict values $means]]

# Padding goes in one buffer at a time in front of the given loads, while the sinks' mean is more
# than half a step below the target and the latest sink stays within the limit. Each step is measured
# on fresh wire estimates. Measured on stale ones, the second pad on the ungated clk_obs branch read
# as a negative step, and the branch stopped one buffer short, 60 ps before the gated flops.
proc pad_up {loads sinks target limit} {
  set step 10.0
  set count 0
  set mean [mean_arrival $sinks]
  while {$target - $mean >= $step / 2 && [lindex [spread $sinks] 1] + $step <= $limit && $count < 20} {
    pad $loads $::pad_cell 1
    estimate_parasitics -placement
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    set loads [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set padded_mean [mean_arrival $sinks]
    set step [expr {$padded_mean - $mean}]
    set mean $padded_mean
    incr count
    if {$step <= 0} break
  }
  return $count
}

# Every tree below a gate is padded at its root towards the slowest tree's mean.
dict for {region mean} $means {
  set root_loads [get_pins -of_objects [get_nets [dict get $gated_nets $region]] -filter "direction == input"]
  set count [pad_up $root_loads [dict get $tree_sinks $region] $target 1e9]
  puts [format "tree %s: mean %.1f ps, now %.1f against %.1f, %d pad buffers at the root" $region $mean \
    [mean_arrival [dict get $tree_sinks $region]] $target $count]
}

# Leaf buffers whose sinks still arrive early are padded up to the skew goal below the latest sink.
set all_sinks [concat {*}[dict values $tree_sinks]]
lassign [spread $all_sinks] earliest latest
set floor [expr {$latest - $skew_goal}]
set padded 0
foreach region [dict keys $regions] {
  foreach leaf [leaf_buffers [get_nets [dict get $gated_nets $region]]] {
    set output [get_pins [$leaf getName]/Y]
    set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set sinks [lmap pin $sinks {expr {[is_buffer [get_cells -of_objects $pin]] ? [continue] : $pin}}]
    lassign [spread $sinks] low high
    if {$low < $floor} {
      incr padded [pad_up [get_pins [$leaf getName]/A] $sinks [expr {$floor + ($high - $low) / 2}] $latest]
    }
  }
}
puts [format "leaf padding: %d buffers, floor %.1f ps, latest %.1f ps" $padded $floor $latest]

# The controller's enable flop and the ungated clk_obs branch are padded up to their clock's mean.
set core_mean [mean_arrival $all_sinks]
foreach pin [get_pins -of_objects [get_nets [$centre_net getName]] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]] && ![is_buffer $cell]} {
    pad_up $pin $pin $core_mean $latest
  }
}
set obs_sinks [tree_sinks [get_nets [$obs_gated_net getName]]]
set obs_pins [get_pins $obs_ungated]
set obs_mean [mean_arrival $obs_pins]
set count [pad_up $obs_pins $obs_pins [mean_arrival $obs_sinks] [lindex [spread $obs_sinks] 1]]
puts [format "clk_obs ungated: mean %.1f ps, now %.1f against %.1f, %d pad buffers" $obs_mean \
  [mean_arrival $obs_pins] [mean_arrival $obs_sinks] $count]

detailed_placement
estimate_parasitics -placement

# The root padding changed the gates' loads, so the leg buffers are sized again, now to the mean of
# the four regional gate outputs.
set outputs [lmap region {tbl mod cap adp} {arrival [gate_pin $region output]}]
size_legs [dict keys $regions] output [expr {[tcl::mathop::+ {*}$outputs] / 4.0}]
estimate_parasitics -placement
foreach region [dict keys $regions] {
  lassign [spread [dict get $tree_sinks $region]] low high
  puts [format "tree %s: gate output %.1f ps, sinks %.1f to %.1f ps" $region [arrival [gate_pin $region output]] $low $high]
}
foreach pin $sram_sinks {
  puts [format "sram %s: %.1f ps, slew %.1f ps" [get_full_name $pin] [arrival $pin] [slew $pin]]
}

# LOCAL GATES JOIN
local_gates_join

# SCAN ORDER
source flow/scan_order.tcl
estimate_parasitics -placement

# TIMING REPAIR
# The constraints are read again so that port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tns > $reports/4_cts_timing_unrepaired.txt
report_wns >> $reports/4_cts_timing_unrepaired.txt
report_worst_slack -max >> $reports/4_cts_timing_unrepaired.txt
report_worst_slack -min >> $reports/4_cts_timing_unrepaired.txt

save_stage 4_1_tree
repair_design
# Global routing took 35 ps of setup slack against the placement estimates in the first trial
# (runs: Global route), so setup is repaired here with that much to spare.
repair_timing -setup -setup_margin 35
# Hold repair alone may take the delay cells HB1xp67 to HB4xp67, which the fractional-size rule keeps
# from every other repair. Their two pins sit at opposite ends of the cell. One HB4xp67 gives about
# 40 ps at FF, where a BUFx2 gives 15, so most pins take one cell in place of two or three.
# The margin is 12 ps on these placement estimates. Most scan links inside one clock leaf read
# between 12 and 15 ps here, and with 15 ps they took 419 of the 430 buffers on scan inputs of the
# build of 6848fe3; with 12 ps the routed hold still kept 8.7 ps at FF, the ECO stages adding 12
# buffers (runs: Build of release 1.2 at 6848fe3).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 12 -max_buffer_percent 30
set_dont_use $dont_use

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns > $reports/4_cts_timing.txt
report_wns >> $reports/4_cts_timing.txt
report_worst_slack -max >> $reports/4_cts_timing.txt
report_worst_slack -min >> $reports/4_cts_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/4_cts_timing.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/4_cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_cts_timing.txt
report_clock_latency -digits 1 >> $reports/4_cts_timing.txt
leaf_summary "leaves after repair"
puts [format "clk_ring tree: worst slew %.1f ps at SS" [tree_slew [get_nets [$ring_net getName]]]]

save_stage 4_2_func
