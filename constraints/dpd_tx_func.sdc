# CLOCKS
create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_clock -name clk_obs -period 3764.706 [get_ports clk_obs]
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
# The scan flops take D.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables and resets come through the synchronisers.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# DEFRAMER, CLK_CORE
set deframer [at_mean_arrival clk_core]
set deframer_inputs [get_ports {bb_i[*] bb_q[*] bb_valid bb_slot bb_slot_tx}]
set_input_delay {*}$deframer -max 470 $deframer_inputs
set_input_delay {*}$deframer -min 0 $deframer_inputs
set_output_delay {*}$deframer -max 470 [get_ports bb_ready]
set_output_delay {*}$deframer -min 0 [get_ports bb_ready]

# SERIALIZER, CLK_CORE
set serializer [at_mean_arrival clk_core]
set_output_delay {*}$serializer -max 330 [get_ports {ser_data[*]}]
set_output_delay {*}$serializer -min 0 [get_ports {ser_data[*]}]

# OBSERVATION LINK, CLK_OBS
set observation [at_mean_arrival clk_obs]
set_input_delay {*}$observation -max 1700 [get_ports {obs_data[*] obs_valid}]
set_input_delay {*}$observation -min 0 [get_ports {obs_data[*] obs_valid}]

# REGISTER RING, CLK_RING
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# RESETS
# Each reset input asserts asynchronously and is released through its own synchroniser, so it is bounded
# to one core period and has no hold check.
set_max_delay 940 -ignore_clock_latency -from [get_ports {rst_core_n rst_obs_n rst_ring_n}]
# Asynchronous reset input, no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_obs_n rst_ring_n}]

# SCAN PORTS
# The scan inputs are held static and the scan outputs are not read while scan_en is low, so they are
# bounded like asynchronous ports.
set_max_delay 940 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Static scan input, no hold check.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Scan output not read in this mode, bounded like an asynchronous output.
set_max_delay 940 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Scan output not read in this mode, no hold check.
set_false_path -hold -to [get_ports {scan_out[*]}]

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
