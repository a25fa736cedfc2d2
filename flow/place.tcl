source flow/setup.tcl
load_stage 2_floorplan
set reports $build/reports
file mkdir $reports

# GLOBAL PLACEMENT
# One timing-driven round, at 30% overflow, which takes three minutes less than the stock rounds.
global_placement -timing_driven -density 0.60 -timing_driven_net_reweight_overflow {30}

# SCAN CHAINS
source flow/scan_stitch.tcl
check_constraints

# DESIGN REPAIR
# Repair skips nets held by case analysis, which would leave scan_en driving every scan flop unbuffered,
# so scan_en and test_mode are released for it and held again for timing.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# PORT BUFFERS
# Every data port gets its own buffer, so that no port drives or loads logic inside the block
# directly. The scan ports exist only once the chains are stitched.
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING REPAIR
# Setup only, with 10 ps kept for legalisation. Hold waits for the clock tree.
report_tns > $reports/3_place_timing_unrepaired.txt
report_wns >> $reports/3_place_timing_unrepaired.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/3_place_timing_unrepaired.txt
repair_timing -setup -setup_margin 10

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns > $reports/3_place_timing.txt
report_wns >> $reports/3_place_timing.txt
report_worst_slack -max >> $reports/3_place_timing.txt
report_worst_slack -min >> $reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/3_place_timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/3_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place_timing.txt

save_stage 3_place
