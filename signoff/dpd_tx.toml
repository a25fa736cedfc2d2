include = "signoff/dpd_tx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dpd_tx/1_synth.v"
odb = "build/dpd_tx/6_final.odb"
gds = "build/dpd_tx/6_final.gds"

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
