# LIBRARIES BY CORNER
# Each corner name comes with its process tag (SS, TT or FF). A single pair with an empty name loads
# one corner without naming it. The newer fast release of the RVT SIMPLE cells has no slow twin, so
# every corner reads the same release.
proc read_corner_libraries {pairs} {
  global platform macros
  set names {}
  foreach {name process} $pairs {
    if {$name ne ""} {
      lappend names $name
    }
  }
  if {[llength $names]} {
    define_corners {*}$names
  }
  source $platform/liberty_suppressions.tcl
  foreach {name process} $pairs {
    set corner [expr {$name eq "" ? {} : [list -corner $name]}]
    foreach vt {LVT RVT SLVT} {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
        if {![string match *DFFHQN*V* $lib] && ![string match *_250407* $lib]} {
          read_liberty {*}$corner $lib
        }
      }
    }
    foreach macro $macros {
      read_liberty {*}$corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# A stage after the clock tree: both corners, the flow's wires, and the constraints read once the
# parasitics exist, so that port budgets count from the tree's mean arrival.
proc load_built_stage {stage parasitics} {
  global build design dont_use
  read_db $build/$stage.odb
  read_corner_libraries {slow SS fast FF}
  set_dont_use $dont_use
  set_wire_parasitics
  set_wire_rc -clock -layer M5
  {*}$parasitics
  set ::clock_tree_built 1
  read_constraints constraints/${design}_func.sdc
  set_propagated_clock [all_clocks]
}
