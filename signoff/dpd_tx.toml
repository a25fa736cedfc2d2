include = "signoff/dpd_tx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dpd_tx/1_synth.v"
odb = "build/dpd_tx/6_final.odb"
gds = "build/dpd_tx/6_final.gds"

# RELEASE 1.2 TARGETS
# Recovery of area against release 1.1 (Release 1.2 in the plan): 1.1 had 76,228 cells after
# synthesis, 86,513 placed cells and 12,067 um2 of standard cells, and +28.0 ps of setup at SS.
[[goal]]
figure = "synth_cells"
max = 72000

[[goal]]
figure = "placed_cells"
max = 79000

[[goal]]
figure = "cell_area_um2"
max = 11200

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.027964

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

# HAND-OFF VIEWS
# The text views committed in views/ must equal those that make views writes from the final database.
[[rebuilt]]
committed = "views/dpd_tx.lef"
built = "build/dpd_tx/views/dpd_tx.lef"

[[rebuilt]]
committed = "views/dpd_tx_*.sdc"
built = "build/dpd_tx/views/dpd_tx_*.sdc"

[[rebuilt]]
committed = "views/dpd_tx_*.lib"
built = "build/dpd_tx/views/dpd_tx_*.lib"

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["fb_req", "cr_ack", "fb_ack", "fb_idle", "rc_req", "u_controller.u_slot_sequencer.gate_obs_qDFFHQNx1_ASAP7_75t_L"]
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
