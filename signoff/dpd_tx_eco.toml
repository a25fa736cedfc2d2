include = "signoff/dpd_tx.limits.toml"
name = "dpd_tx-eco"
design = "build/dpd_tx_eco/src/design.json"
patience = 4

# Release 1.1: the lane inversion as an ECO on the final database of 1.0 (make eco). The design is
# the patched copy of the sources (make eco-source), and its synthesis is the reference for
# equivalence (make eco-synth).
[files]
synth = "build/dpd_tx_eco/1_synth.v"
odb = "build/dpd_tx_eco/6_final.odb"
gds = "build/dpd_tx_eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpd_tx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_tx_shift.sdc"]

# SCAN PORTS
# The tester's budget in shift mode, against each chain's own clock.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# FROZEN LAYOUT
# The clock tree is kept: the ECO adds no clock cell and moves none, and its one new flop joins the
# clk_ctl leaf of pd_bypass, its neighbour in CTRL.
[frozen]
start = "build/dpd_tx/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["ser_invert$_SDFFE_PN0P_"]
reason = "ser_invert is the one register that 1.1 adds, a new sink on an existing clk_ctl leaf"

# ECO SIZE
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# HAND-OFF VIEWS
# The text views committed in views-1.1/ must equal those that make eco-views writes from the ECO database.
[[rebuilt]]
committed = "views-1.1/dpd_tx.lef"
built = "build/dpd_tx_eco/views/dpd_tx.lef"

[[rebuilt]]
committed = "views-1.1/dpd_tx_*.sdc"
built = "build/dpd_tx_eco/views/dpd_tx_*.sdc"

[[rebuilt]]
committed = "views-1.1/dpd_tx_*.lib"
built = "build/dpd_tx_eco/views/dpd_tx_*.lib"

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["build/dpd_tx_eco/src/rtl/sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/dpd_tx_eco/src/rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/dpd_tx_eco/src/rtl/sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["cap_req", "cr_ack", "fb_ack", "fb_idle", "rc_req", "u_controller.u_slot_sequencer.gate_obs_qDFFHQNx1_ASAP7_75t_L"]
reason = "level request and acknowledge of the feedback capture and the ring access, and the obs gate enable, each into a dpd_sync chain"

[[crossing]]
scheme = "qualified"
from = ["cr_status", "cr_rdata"]
reason = "the ring access response is held from before cr_ack rises until the ring side has seen it and dropped its request"

[[crossing]]
scheme = "qualified"
from = ["rc_we", "rc_addr", "rc_wdata"]
reason = "the ring access is held from before rc_req rises until the core side has acknowledged it"

[[crossing]]
scheme = "qualified"
from = ["loop_delay"]
reason = "LOOP_DELAY is static while the feedback request is high, and the obs side loads it only after the synchronised request rises"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_obs_n", "rst_ring_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2", "u_rst_obs.stage1", "u_rst_obs.stage2", "u_rst_ring.stage1", "u_rst_ring.stage2"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through its own two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_ctl_leg_enable.enable_qDFFASRHQNx1_ASAP7_75t_L"]
modes = ["func"]
reason = "the controller leg's enable flop is set by the core reset and loads 1 on every edge, so the release time never changes its output"
