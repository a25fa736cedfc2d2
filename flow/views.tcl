source flow/setup.tcl
source flow/corners.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$view ni {gds lef netlist spef sdc liberty}} {
  error "VIEW is gds, lef, netlist, spef, sdc or liberty, not '$view'"
}
if {$corner ni {SS TT FF}} {
  error "CORNER is SS, TT or FF, not $corner"
}
if {$mode ni {func shift}} {
  error "MODE is func or shift, not $mode"
}
file mkdir $views
set spef $views/$design.spef

# Each view is written under a temporary name and renamed when complete, so that make never
# takes a file that a failed session left half written.
proc publish {file} {
  if {![file exists $file.tmp]} {
    error "views: $file was not written"
  }
  file rename -force $file.tmp $file
  puts "views: wrote $file"
}

switch $view {
  gds {
    # GDS
    set gds [file rootname $database].gds
    file copy -force $gds $views/$design.gds.tmp
    publish $views/$design.gds
  }

  lef {
    # ABSTRACT
    # Every layer that the block uses is obstructed over the whole outline, keep-out included, so
    # the chip routes nothing across it and meets the pins at the edge.
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp

    # The keep-out is cut out of every obstruction, since the chip places the serializer PLL's loop
    # filter and regulator there.
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keepout ""
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
        set keepout $box
      }
    }
    if {$keepout eq ""} {
      error "views: no keep-out blockage on the die's bottom-right corner"
    }
    set width [expr {[$die xMax] / double($units)}]
    set height [expr {[$die yMax] / double($units)}]
    set keepout_left [expr {[$keepout xMin] / double($units)}]
    set keepout_top [expr {[$keepout yMax] / double($units)}]
    set file [open $views/$design.lef.tmp]
    set lines [split [read $file] "\n"]
    close $file
    set cut 0
    set abstract {}
    foreach line $lines {
      if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;$} $line -> indent x y]
          && abs($x - $width) < 1e-3 && abs($y - $height) < 1e-3} {
        lappend abstract "${indent}RECT  0 $keepout_top $width $height ;"
        lappend abstract "${indent}RECT  0 0 $keepout_left $keepout_top ;"
        incr cut
      } else {
        lappend abstract $line
      }
    }
    if {!$cut} {
      error "views: no whole-die obstruction found to cut the keep-out from"
    }
    set file [open $views/$design.lef.tmp w]
    puts -nonewline $file [join $abstract "\n"]
    close $file
    puts "views: keep-out cut from $cut obstructions"
    publish $views/$design.lef
  }

  netlist {
    # NETLISTS
    read_db $database
    write_verilog $views/$design.v.tmp
    publish $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_power.v.tmp
    publish $views/${design}_power.v
  }

  spef {
    # EXTRACTION
    # The rules hold a single extraction model, so one SPEF serves every timing corner.
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$design.spef.tmp
    publish $spef
  }

  sdc {
    # CONSTRAINTS
    # Port budgets refer to the register nearest the mean clock arrival at both corners, as in the
    # flow after the tree.
    read_db $database
    read_corner_libraries {slow SS fast FF}
    read_spef $spef
    set ::clock_tree_built 1
    read_constraints constraints/${design}_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${design}_$mode.sdc.tmp
    publish $views/${design}_$mode.sdc
  }

  liberty {
    # TIMING MODEL
    # One corner a session, because with several corners loaded the model at each takes the
    # slowest clock-to-output and hides hold misses at the fast one.
    read_db $database
    read_corner_libraries [list {} $corner]
    read_spef $spef

    # The model is written from a copy of the constraints without set_driving_cell, because
    # write_timing_model counts the port driver's delay into every arc and a later
    # set_input_transition does not remove the driver. The ports then see an ideal edge.
    set file [open constraints/${design}_$mode.sdc]
    set constraints [read $file]
    close $file
    set model_sdc $build/${design}_${mode}_${corner}_model.sdc
    set file [open $model_sdc w]
    puts -nonewline $file [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints ""]
    close $file

    set ::clock_tree_built 1
    read_constraints $model_sdc
    set_propagated_clock [all_clocks]

    # The scan-mode constant on the gates' test enable stops OpenSTA from passing an edge through
    # them, which would leave every chain but the ring's out of the model. The gates are open in
    # that mode, so the constant is taken off the test_mode port.
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports test_mode]
    }

    set name ${design}_${mode}_$corner
    write_timing_model -library_name $name -cell_name $design $views/$name.lib.tmp
    publish $views/$name.lib
  }
}
