source flow/setup.tcl
source flow/corners.tcl
set reports $build/reports
file mkdir $reports

# SHIFT MODE
# The tree stage repairs hold against the functional constraints, under which scan_en holds every
# SI path off. Here the shift constraints are read in a session of their own, so the scan ports and
# chain links get hold repair at both corners.
read_db $build/4_2_func.odb
read_corner_libraries {slow SS fast FF}
set_dont_use $dont_use
set_wire_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/${design}_shift.sdc
set_propagated_clock [all_clocks]

# The scan-mode constant on the gates' test enable stops OpenSTA from passing an edge through them,
# which would leave every gated chain untimed. The gates are open in that mode, so the constant is
# taken off the test_mode port.
unset_case_analysis [get_ports test_mode]

set timing $reports/4_2_shift_timing.txt
report_worst_slack -min > $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing

# The delay cells are open to hold repair here too, as in the tree stage, with the same 12 ps margin.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 12 -max_buffer_percent 5
set_dont_use $dont_use
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -min >> $timing
report_worst_slack -max >> $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing

save_stage 4_cts
