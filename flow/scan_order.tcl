# The chains are stitched again once the clock tree is built. A link holds without padding when its
# capture clock arrives no later than its launch clock, and the stripes of the placement stage linked
# flops of different leaves in about half of the links. Here the leaves are taken depth first from
# each clock port, the later branch first, so that a chain runs from the latest arrival down and
# neighbouring leaves share most of their clock path. Arrivals are the early ones at FF, where hold
# is checked.
set block [ord::get_db_block]
set chain_ports {clk_core {0 13} clk_obs {14 14} clk_ring {15 15}}

proc early_arrival {inst} {
  set time [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  if {$time eq "" || $time > 1e6} {
    error "scan: no clock arrival at [$inst getName]/CLK"
  }
  return $time
}

# LINK LENGTH
# Sum of the distances from each driver to its SI pin, and from the last QN to its scan_out port or
# its buffer, in um.
proc scan_wire {} {
  global block chain_ports
  set units [$block getDbUnitsPerMicron]
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm SI]
    }
  }
  dict for {port range} $chain_ports {
    lassign $range first last
    for {set chain $first} {$chain <= $last} {incr chain} {
      lappend pins [lindex [scan_ends $chain] 1]
    }
  }
  set length 0
  foreach pin $pins {
    if {[string match *dbBTerm $pin]} {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$pin getAvgXY] valid x y
    }
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] valid driver_x driver_y
        incr length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      }
    }
  }
  expr {$length / double($units)}
}

# PORT ENDS
# The net that feeds the first SI, behind the scan_in port's buffer, and the input pin that takes the
# last QN, at the scan_out port's buffer.
proc scan_ends {chain} {
  global block
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set input [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm A]
    }
  }
  list $input $output
}

# TREE ORDER
proc later_first {a b} {
  set mean_a [expr {[lindex $a 0] / [lindex $a 1]}]
  set mean_b [expr {[lindex $b 0] / [lindex $b 1]}]
  expr {$mean_a > $mean_b ? -1 : $mean_a < $mean_b}
}

# The scan flops below a clock net as {sum count leaves}, where leaves lists the flops of each leaf
# in chain order and each flop is {inst x y arrival}. Branches go by their mean arrival, latest first.
proc tree_order {net} {
  set branches {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      lassign [$iterm getAvgXY] valid x y
      lappend flops [list $inst $x $y [early_arrival $inst]]
    } elseif {[regexp {^(BUF|INV|HB)} $cell] || ([string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [tree_order [$output getNet]]
        }
      }
    }
  }
  if {[llength $flops]} {
    set sum [tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 3}]]
    lappend branches [list $sum [llength $flops] [list $flops]]
  }
  set branches [lmap branch $branches {expr {[lindex $branch 1] ? $branch : [continue]}}]
  set branches [lsort -command later_first $branches]
  set sum 0.0
  set count 0
  set leaves {}
  foreach branch $branches {
    lassign $branch branch_sum branch_count branch_leaves
    set sum [expr {$sum + $branch_sum}]
    incr count $branch_count
    lappend leaves {*}$branch_leaves
  }
  list $sum $count $leaves
}

# LEAF PATH
# A leaf's part of a chain is entered at its earliest flop and left at its latest, which favours the
# links between leaves. The flops between run nearest first and are then untangled by reversing
# stretches of the path while that shortens it.
proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc leaf_path {flops} {
  set flops [lsort -real -index 3 $flops]
  if {[llength $flops] <= 2} {
    return $flops
  }
  set path [lrange $flops 0 0]
  set rest [lrange $flops 1 end-1]
  while {[llength $rest]} {
    set last [lindex $path end]
    set nearest 0
    for {set i 1} {$i < [llength $rest]} {incr i} {
      if {[distance $last [lindex $rest $i]] < [distance $last [lindex $rest $nearest]]} {
        set nearest $i
      }
    }
    lappend path [lindex $rest $nearest]
    set rest [lreplace $rest $nearest $nearest]
  }
  lappend path [lindex $flops end]

  set count [llength $path]
  set shorter 1
  while {$shorter} {
    set shorter 0
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set before [lindex $path [expr {$i - 1}]]
        set after [lindex $path [expr {$j + 1}]]
        set old [expr {[distance $before [lindex $path $i]] + [distance [lindex $path $j] $after]}]
        set new [expr {[distance $before [lindex $path $j]] + [distance [lindex $path $i] $after]}]
        if {$new < $old} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set shorter 1
        }
      }
    }
  }
  return $path
}

# ORDER
# Each clock's leaves are cut into its chains in order, in lengths that differ by one flop at most.
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
set wire_before [scan_wire]

set chains {}
set ordered 0
dict for {port range} $chain_ports {
  lassign $range first last
  lassign [tree_order [[$block findBTerm $port] getNet]] sum count leaves
  incr ordered $count
  set chain_count [expr {$last - $first + 1}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set room [expr {$count / $chain_count + ($chain - $first < $count % $chain_count)}]
    set parts {}
    while {$room > 0 && [llength $leaves]} {
      set flops [lindex $leaves 0]
      lappend parts [lrange $flops 0 [expr {$room - 1}]]
      if {[llength $flops] > $room} {
        lset leaves 0 [lrange $flops $room end]
        set room 0
      } else {
        set leaves [lrange $leaves 1 end]
        set room [expr {$room - [llength $flops]}]
      }
    }
    dict set chains $chain $parts
  }
}
if {$ordered != $scan_count} {
  error "scan: $ordered of $scan_count scan flops found below the clock ports"
}

# STITCHING
# scan_in drives the first SI and each QN the next SI. The last QN drives scan_out.
dict for {chain parts} $chains {
  lassign [scan_ends $chain] previous output
  set length 0
  foreach part $parts {
    foreach flop [leaf_path $part] {
      set si [[lindex $flop 0] findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[[lindex $flop 0] findITerm QN] getNet]
      if {$previous eq "NULL"} {
        error "scan: [[lindex $flop 0] getName] has no QN net"
      }
      incr length
    }
  }
  $output disconnect
  $output connect $previous
  puts "scan: chain $chain has $length flops on [llength $parts] leaves"
}
puts [format "scan: links %.0f um before the new order, %.0f um after" $wire_before [scan_wire]]
