source flow/setup.tcl
source flow/corners.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set reports $build/reports
file mkdir $reports

read_db $build/5_eco.odb
read_corner_libraries {slow SS fast FF}
set_dont_use $dont_use
set_wire_parasitics

# LAST SETUP REPAIR
# The ECO stage's repair_timing judges setup on its own estimates of the nets that it changes. On
# the build of 8fcd0fe it stopped at +32.6 ps by its count, while the extraction of its routed
# result read +18.4 ps, and sign-off +18.6 ps (bb_valid to u_ingress.entry_0, through a shared
# BUFx24 to 64 flops). Here that extraction is read at both corners, and while the worst setup at SS
# is under the goal, the cells of the worst path take the SLVT flavour of the same cell, which has
# the same footprint and pins: no wire changes. A swap that takes the worst hold at FF under its goal
# is undone. The swaps are listed in reports/6_setup_swaps.txt.
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco.spef
}
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

set setup_goal 30.0
set hold_goal 8.0
proc worst_slack_ps {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}
proc swap_to {inst name} {
  set target [[ord::get_db] findMaster $name]
  if {$target eq "NULL"} {
    error "finish: no cell $name"
  }
  $inst swapMaster $target
}
set swap_file [open $reports/6_setup_swaps.txt w]
set tried {}
set swaps 0
set setup [worst_slack_ps max]
set hold [worst_slack_ps min]
puts $swap_file [format "before: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
while {$setup < $setup_goal} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set swapped 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set old [[$inst getMaster] getName]
    if {[$inst getName] in $tried || [[$inst getMaster] isSequential]
        || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $old -> stem]} continue
    lappend tried [$inst getName]
    swap_to $inst ${stem}SL
    set hold_now [worst_slack_ps min]
    if {$hold_now < $hold_goal} {
      swap_to $inst $old
      puts $swap_file [format "kept %s %s: hold would be %.1f ps" [$inst getName] $old $hold_now]
      continue
    }
    incr swaps
    set swapped 1
    puts $swap_file [format "%s %s to %sSL: setup %.1f ps" [$inst getName] $old $stem [worst_slack_ps max]]
    break
  }
  set setup [worst_slack_ps max]
  if {!$swapped} {
    puts $swap_file [format "no cell left to swap on the worst path, %s" [get_full_name [$path pin]]]
    break
  }
}
set hold [worst_slack_ps min]
puts $swap_file [format "after %d swaps: worst setup %.1f ps, worst hold %.1f ps" $swaps $setup $hold]
close $swap_file
puts [format "finish: %d swaps to SLVT, worst setup %.1f ps, worst hold %.1f ps" $swaps $setup $hold]

# FILL
# Every row is filled with plain filler cells of each threshold flavour, since a gap takes the
# implant of its neighbours. Decap cells would be placed under existing wires and can break their
# spacing, so none go in after routing.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
check_supplies

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# GDS
# KLayout streams the DEF with the platform's layer map, from a copy of its technology file whose LEF
# paths are absolute. Relative ones would count from the DEF's folder and the vias would be lost with
# only a warning. The SRAM models have no layout, so their cells may stay empty.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  lappend lef_files $platform/lef/$macro.lef
}
set file [open $platform/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lef_elements [join [lmap lef $lef_files {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_elements technology
set file [open $build/6_final.lyt w]
puts -nonewline $file $technology
close $file

set gds_files [lmap vt {L R SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=[file normalize $build/6_final.def] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=[file normalize $build/6_final.gds] \
  -rd tech_file=[file normalize $build/6_final.lyt] \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# FINAL TIMING
# Extracted parasitics at both corners, against the constraints as read for the last setup repair.
# Extraction annotates one corner only, so the SPEF is read back for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set timing $reports/6_final_timing.txt
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 5 -digits 1 >> $timing
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
