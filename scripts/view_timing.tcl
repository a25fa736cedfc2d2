source flow/setup.tcl
source flow/corners.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {![info exists ::env(OUTPUT)]} {
  error "view timing: OUTPUT names the file of port figures"
}
set output $::env(OUTPUT)
if {$corner ni {SS TT FF}} {
  error "CORNER is SS, TT or FF, not $corner"
}
if {$mode ni {func shift}} {
  error "MODE is func or shift, not $mode"
}
foreach file [list $database $spef constraints/${design}_$mode.sdc] {
  if {![file exists $file]} {
    error "view timing: no $file"
  }
}

# PORTS BY CLOCK
# The ports whose arcs the model must carry in this mode, each with the clock of its interface.
if {$mode eq "func"} {
  set inputs {
    clk_core {bb_i[*] bb_q[*] bb_valid bb_slot bb_slot_tx}
    clk_obs {obs_data[*] obs_valid}
    clk_ring {ring_in_data[*] ring_in_valid}
  }
  set outputs {
    clk_core {ser_data[*] bb_ready}
    clk_ring {ring_out_data[*] ring_out_valid}
  }
} else {
  set inputs {
    clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}
    clk_obs {scan_in[14]}
    clk_ring {scan_in[15]}
  }
  set outputs {
    clk_core {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}
    clk_obs {scan_out[14]}
    clk_ring {scan_out[15]}
  }
}

# ROUTED DESIGN AT ONE CORNER
read_db $database
read_corner_libraries [list {} $corner]
read_spef $spef

# The constraints are read as the models are written, without the port driving cell, so the ports
# see an ideal edge. The port budgets are taken off too, and every port of the list gets a zero
# delay against the ideal edge of its clock, so a path's arrival and its capture clock give the
# port's own figure.
set file [open constraints/${design}_$mode.sdc]
set constraints [read $file]
close $file
# Clock to output is measured at the constraints' own port load, because OpenSTA kept the delay at
# that load when set_load later asked for a smaller one.
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $constraints -> load]} {
  error "view timing: no set_load on all outputs in the constraints"
}
set constraints [regsub -all -line {^\s*set_(driving_cell|input_delay|output_delay)\s.*$} $constraints ""]
if {[regexp -line {^[^#]*\m(set_driving_cell|set_input_delay|set_output_delay)\M} $constraints]} {
  error "view timing: a port driver or budget is left in the constraints"
}
set own_sdc $build/view_timing_${mode}_$corner.sdc
file mkdir [file dirname $own_sdc]
set file [open $own_sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_constraints $own_sdc
set_propagated_clock [all_clocks]

# As for the model, the scan-mode constant on the gates' test enable is taken off so that an edge
# passes the open gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

foreach {clock patterns} $inputs {
  set_input_delay 0 -clock $clock [get_ports $patterns]
}
foreach {clock patterns} $outputs {
  set_output_delay 0 -clock $clock [get_ports $patterns]
}

# PORT FIGURES
# Setup is the latest data arrival at the register less its clock arrival plus its setup time, and
# hold the clock arrival less the earliest data arrival plus the hold time, in ps from the port.
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

set lines {}
lappend lines "corner $corner mode $mode database $database spef $spef"
foreach {clock patterns} $inputs {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side]
        if {![llength $ends]} {
          lappend lines "$check $name $edge $clock none"
          continue
        }
        set end [lindex $ends 0]
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        if {$check eq "setup"} {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency - $arrival + $margin}]
        }
        lappend lines "$check $name $edge $clock [ps $value] [get_full_name [$end pin]]"
      }
    }
  }
}

# Clock to output, the latest for the model and the earliest for the notes.
foreach {clock patterns} $outputs {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check side} {output_max max output_min min} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
        if {![llength $ends]} {
          lappend lines "$check $name $edge $clock none $load"
          continue
        }
        lappend lines "$check $name $edge $clock [ps [[lindex $ends 0] data_arrival_time]] $load"
      }
    }
  }
}

set file [open $output.tmp w]
puts $file [join $lines "\n"]
close $file
file rename -force $output.tmp $output
puts "view timing: [expr {[llength $lines] - 1}] port figures in $output"
