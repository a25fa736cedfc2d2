source flow/setup.tcl
source flow/corners.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set reports $build/reports
file mkdir $reports

load_built_stage 4_cts {estimate_parasitics -placement}

proc report_corners {file} {
  foreach corner {slow fast} {
    set channel [open $file a]
    puts $channel "corner $corner"
    close $channel
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 1 >> $file
    }
  }
}

# GLOBAL ROUTE
# The lower layers carry the pins, the rails and most short nets, so they are held back more than
# the upper ones. Clocks stay on M4 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
global_route -guide_file $build/route.guide \
  -congestion_iterations 50 \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
set timing $reports/5_1_grt_timing.txt
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_corners $timing

# REPAIR AT GLOBAL ROUTE
# The tree stage leaves setup margin for the global routes, so repair here is needed only for what
# remains. Setup repair only resizes, swaps pins and flavours: a full repair with buffering ran for over
# an hour without finishing one pass (runs: Global route), since every new net is routed again.
# Each round's repair is measured again on the new global routes, since the repair itself works on
# estimates for the nets that it changes.
for {set round 1} {$round <= 3} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "global route, round %d: worst setup %.1f ps, worst hold %.1f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} break
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin 10 -max_buffer_percent 5
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
  estimate_parasitics -global_routing
}
set timing $reports/5_1_grt_timing_repaired.txt
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_corners $timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 10 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# ANTENNAS
# The technology LEF states no antenna rules and the library has no diode, so the repair can only
# move wires to another layer, and does so only where the check finds a net.
repair_antennas -jumper_only -iterations 3
save_stage 5_1_grt

# DETAILED ROUTE GATE
# Detailed routing starts only near timing closure. Global routing has already stopped on overflow,
# and the routed design's last misses are left to the timing ECO.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_floor [expr {-0.05 * 941.176}]
puts [format "global route: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
set hold_floor -20.0
if {$setup < $setup_floor || $hold < $hold_floor} {
  error [format "global route: setup %.1f ps (floor %.1f) or hold %.1f ps too far from closure for detailed routing" $setup $setup_floor $hold]
}

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $reports/5_2_antenna.rpt
save_stage 5_route
