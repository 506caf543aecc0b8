include = ["signoff/dsc.limits.toml", "signoff/dsc_power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/dsc/synth/dsc.v"
def = "build/dsc/results/6_final.def"
gds = "build/dsc/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]
vars = { PERIOD = "1149.4" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]

# Scan ports in functional mode, and every port in shift mode, at half the period
[[timing.port]]
name = "scan*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the fab_clk and core_clk parts of one scan chain"
