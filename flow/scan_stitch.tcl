# Chains 0 to 13 take the clk_core flops, chain 14 the clk_obs flops and chain 15 the clk_ring flops, as
# the shift constraints assume. Each chain runs through a vertical stripe of the core in a serpentine,
# so that its links stay short. SDFH has only QN, so every link inverts.
set block [ord::get_db_block]
set core_chains 14
set chain_ports {clk_core {0 13} clk_obs {14 14} clk_ring {15 15}}

# CLOCK OF EACH FLOP
# The clock net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set root [clock_port [$pin getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_ports $port]} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $x $y $inst]
}

# ORDER
# Flops are sorted by x and cut into equal stripes, one a chain. Within a stripe they run in rows 5 um
# high, left to right and right to left in turn.
proc serpentine {members} {
  set band 5000
  set rows {}
  foreach member $members {
    dict lappend rows [expr {[lindex $member 1] / $band}] $member
  }
  set ordered {}
  set rightward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$rightward} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set rightward [expr {!$rightward}]
  }
  return [lmap member $ordered {lindex $member 2}]
}

set chains {}
dict for {port range} $chain_ports {
  lassign $range first last
  set count [expr {$last - $first + 1}]
  set members [lsort -integer -index 0 [dict get $flops $port]]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set start [expr {($chain - $first) * $size}]
    dict set chains $chain [serpentine [lrange $members $start [expr {$start + $size - 1}]]]
  }
}

# STITCHING
# scan_in drives the first SI and each QN the next SI. scan_out leaves the tie cell and takes the last QN.
dict for {chain members} $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set previous [$input getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has [llength $members] flops"
}
