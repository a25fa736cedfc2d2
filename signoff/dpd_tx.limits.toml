kind = "block"
kit = "asap7"

# ceiling at twice the planned 48,000
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
# crossings and asynchronous inputs within one core period
max_delay_ns = 0.94

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 3.76471
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift runs every clock port at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "bb_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ser_*"
modes = ["func"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 1.7]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# LAYOUT
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram7_256x32 = 2.0, fakeram7_128x64 = 2.0, fakeregfile_128x64 = 2.0 }

# THROUGHPUT
[[goal]]
figure = "bench_out_bits_per_cycle"
min = 8

# pass cycles times lanes, about 6,200 at any lane count
[[goal]]
figure = "adapt_lane_cycles"
value = "bench_adapt_cycles * bench_adapt_lanes"
max = 6500

# OUTLINE
# fixed at RTL freeze: 231.552 x 144.720 um, 1.6:1, 52% starting utilisation
[[goal]]
figure = "die_area_um2"
max = 33511
