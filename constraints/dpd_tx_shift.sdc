# CLOCKS
# The tester shifts every chain at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_obs -period 10000 [get_ports clk_obs]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeregfile_128x64}]

# MODE
# The scan flops take SI.
set_case_analysis 1 [get_ports scan_en]
# Clock gates are held open and resets come straight from the pins.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# FUNCTIONAL PORTS
# While the chains shift, the functional inputs are held and the functional outputs are not read, so each
# is bounded like an asynchronous port.
set functional_inputs [get_ports {bb_i[*] bb_q[*] bb_valid bb_slot bb_slot_tx obs_data[*] obs_valid ring_in_data[*] ring_in_valid}]
set functional_outputs [get_ports {bb_ready ser_data[*] ring_out_data[*] ring_out_valid}]
set_max_delay 940 -ignore_clock_latency -from $functional_inputs
# Held functional input, no hold check.
set_false_path -hold -from $functional_inputs
# Unread functional output, bounded like an asynchronous output.
set_max_delay 940 -ignore_clock_latency -to $functional_outputs
# Unread functional output, no hold check.
set_false_path -hold -to $functional_outputs

# RESETS
# Each reset input asserts asynchronously and is released through its own synchroniser, so it is bounded
# to one core period and has no hold check.
set_max_delay 940 -ignore_clock_latency -from [get_ports {rst_core_n rst_obs_n rst_ring_n}]
# Asynchronous reset input, no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_obs_n rst_ring_n}]

# SCAN CHAINS
# Chains 0 to 13 hold the clk_core registers, chain 14 the clk_obs registers and chain 15 the clk_ring
# registers, so no chain crosses between clocks.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]

set tester_core [at_mean_arrival clk_core]
set_input_delay {*}$tester_core -max 2000 $core_chains
set_input_delay {*}$tester_core -min 0 $core_chains
set_output_delay {*}$tester_core -max 2000 $core_outputs
set_output_delay {*}$tester_core -min 0 $core_outputs

set tester_obs [at_mean_arrival clk_obs]
set_input_delay {*}$tester_obs -max 2000 [get_ports {scan_in[14]}]
set_input_delay {*}$tester_obs -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$tester_obs -max 2000 [get_ports {scan_out[14]}]
set_output_delay {*}$tester_obs -min 0 [get_ports {scan_out[14]}]

set tester_ring [at_mean_arrival clk_ring]
set_input_delay {*}$tester_ring -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$tester_ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$tester_ring -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$tester_ring -min 0 [get_ports {scan_out[15]}]

# CROSSINGS BETWEEN CLOCKS
# clk_core, clk_obs and clk_ring are asynchronous. Each crossing enters a two-flop synchroniser or is data held
# stable behind one, so its delay is bounded to one core period and it has no hold check.
set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_obs]
# Asynchronous crossing to the observation side, no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_obs]
# Asynchronous crossing from the observation side, bounded to one core period.
set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks clk_core]
# Asynchronous crossing from the observation side, no hold check.
set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_core]
# Asynchronous crossing to the ring node, bounded to one core period.
set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Asynchronous crossing to the ring node, no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Asynchronous crossing from the ring node, bounded to one core period.
set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Asynchronous crossing from the ring node, no hold check.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
