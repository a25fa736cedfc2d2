# LOCAL GATES OFF
# Built as ordinary sinks of a regional tree, a local gate's clock pin landed at leaf arrival and its
# flops one gate and one leaf level later, over the insertion limit. So each local gate leaves its
# regional net, stands at the centre of its own flops and gets its subtree first. Each regional gate
# is placed again at the centre of every flop below it, those behind its local gates included.
proc local_gates_off {} {
  global block regions gated_nets taps local_gates
  set local_gates {}
  foreach region [dict keys $regions] {
    foreach iterm [[$block findNet [dict get $gated_nets $region]] getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set local_gates [$inst getName] [list $region $inst [[$inst findITerm GCLK] getNet]]
      }
    }
  }

  # Regional taps
  foreach region [dict keys $regions] {
    set nets [list [$block findNet [dict get $gated_nets $region]]]
    dict for {name gate} $local_gates {
      if {[lindex $gate 0] eq $region} {
        lappend nets [lindex $gate 2]
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    set counts {}
    foreach net $nets {
      set count 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        lassign [$iterm getAvgXY] valid x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      lappend counts $count
    }
    set count [tcl::mathop::+ {*}$counts]
    set x [expr {$sum_x / $count / $::units}]
    set y [expr {$sum_y / $count / $::units}]
    place_at [dict get $regions $region] $x $y
    dict set taps $region [list $x $y]
    puts [format "tap %s: %d flops, %d of them behind %d local gates, at (%.1f, %.1f)" $region $count \
      [expr {$count - [lindex $counts 0]}] [expr {[llength $nets] - 1}] $x $y]
  }

  # Local gates and their subtrees
  dict for {name gate} $local_gates {
    lassign $gate region inst net
    $inst swapMaster [master ICGx2_ASAP7_75t_SL]
    [$inst findITerm CLK] disconnect
    place_at $inst {*}[flop_centroid $net]
  }
  # The tree builder splits its net list at spaces, so names with escaped brackets go in as plain words.
  set local_nets [lmap gate [dict values $local_gates] {[lindex $gate 2] getName}]
  clock_tree_synthesis -clk_nets [join $local_nets] \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers 60 \
    -dont_use_dummy_load \
    -apply_ndr none
  # The tree builder keeps the settings of this run, and with them its next run stopped on a table
  # outside its range (CTS-0065), so they are cleared for the regional trees.
  reset_cts_config
  puts "local gates taken off: [dict size $local_gates], subtrees built"
}

# REGIONAL GATES BACK
# The tree builder moves each regional gate to the root of its tree, at the centre of the flops left
# on its net, so the gates of the four regions go back to their taps, where the local gates' flops
# count too. The adaptation gate had moved 40 um away from its local gates. The controller's gate
# keeps the place of the tree builder, as its leg is sized again after the trees are balanced.
proc regional_gates_back {} {
  global regions taps
  foreach region {tbl mod cap adp} {
    place_at [dict get $regions $region] {*}[dict get $taps $region]
  }
}

# LOCAL GATES JOIN
# A local gate and its subtree take 55 to 90 ps at SS, so its clock pin must see 50 to 80 ps more
# than its regional gate's output. Each region with local gates gets a root buffer of their own beside
# the regional gate. Their clock pins are grouped within 50 um, as the tree builder's clusters, and
# each group gets a feed buffer at its centre, hung from that root, which then follows the leaf rule.
# Pads in front of each local gate bring its flops up to the domain's mean. No regional root is padded
# towards a local tree.
proc local_gates_join {} {
  global units regions local_gates tree_sinks leaf_sizes

  # Roots and feeds
  # Feeds hung straight from the regional gate, an ICGx2, loaded it so much that its region came
  # 100 ps late, so the root buffer is its only new load.
  set roots {}
  set leaves {}
  dict for {region gate} $regions {
    set clock_pins {}
    dict for {name local} $local_gates {
      if {[lindex $local 0] eq $region} {
        lappend clock_pins [[lindex $local 1] findITerm CLK]
      }
    }
    if {![llength $clock_pins]} continue
    set output [$gate findITerm GCLK]
    lassign [$output getAvgXY] valid x y
    set root [add_buffer clk_local_root_$region BUFx16f_ASAP7_75t_SL [$output getNet] \
      [expr {$x / double($units)}] [expr {$y / double($units)}]]
    dict set roots $region $root

    set groups [list $clock_pins]
    set count 0
    while {[llength $groups]} {
      set groups [lassign $groups group]
      set points [lmap iterm $group {lrange [$iterm getAvgXY] 1 2}]
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {max($width, $height) > 50 * $units} {
        set order [lsort -integer -indices [expr {$width >= $height ? $xs : $ys}]]
        set half [expr {[llength $group] / 2}]
        lappend groups [lmap i [lrange $order 0 [expr {$half - 1}]] {lindex $group $i}] \
          [lmap i [lrange $order $half end] {lindex $group $i}]
        continue
      }
      set feed [add_buffer clk_local_feed_${region}_[incr count] BUFx12f_ASAP7_75t_SL \
        [[$root findITerm Y] getNet] {*}[centre_of $group]]
      foreach iterm $group {
        $iterm connect [[$feed findITerm Y] getNet]
      }
      lappend leaves $feed
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # Feeds and subtree leaves, by the clock stage's leaf rule
  dict for {name gate} $local_gates {
    lappend leaves {*}[leaf_buffers [get_nets [[lindex $gate 2] getName]]]
  }
  set ::resized 0
  set ::split 0
  meet_slew $leaves
  detailed_placement
  estimate_parasitics -placement
  puts "local feeds and subtree leaves: $::resized resized, $::split split"

  # A split leaves both halves at BUFx8, which drove the long wire from the root 8 ps later, so
  # every feed goes back to at least BUFx12f.
  foreach root [dict values $roots] {
    foreach feed [leaf_buffers [get_nets [[[$root findITerm Y] getNet] getName]]] {
      if {[lsearch $leaf_sizes [[$feed getMaster] getName]] < [lsearch $leaf_sizes BUFx12f_ASAP7_75t_SL]} {
        $feed swapMaster [master BUFx12f_ASAP7_75t_SL]
      }
    }
  }
  estimate_parasitics -placement

  # Pads up to the mean
  set core_sinks [concat {*}[dict values $tree_sinks]]
  set target [mean_arrival $core_sinks]
  set latest [lindex [spread $core_sinks] 1]
  set padded 0
  dict for {name gate} $local_gates {
    set sinks [tree_sinks [get_nets [[lindex $gate 2] getName]]]
    incr padded [pad_up [get_pins $name/CLK] $sinks $target $latest]
  }
  detailed_placement
  estimate_parasitics -placement

  puts [format "local gates against the mean %.1f ps, %d pads" $target $padded]
  dict for {region root} $roots {
    set pin [get_pins [$root getName]/Y]
    set feeds [leaf_buffers [get_nets [[[$root findITerm Y] getNet] getName]]]
    puts [format "local root %s: %.1f ps at %.1f ps slew, %d feeds" $region [arrival $pin] [slew $pin] [llength $feeds]]
  }
  dict for {name gate} $local_gates {
    set sinks [tree_sinks [get_nets [[lindex $gate 2] getName]]]
    lassign [spread $sinks] low high
    set clock_pin [get_pins $name/CLK]
    puts [format "local gate %s: %d flops, clock pin %.1f ps at %.1f ps slew, flops %.1f to %.1f ps" \
      $name [llength $sinks] [arrival $clock_pin] [slew $clock_pin] $low $high]
  }
}
