include = ["signoff/dsc_w256.limits.toml", "signoff/dsc_w256_power.toml", "signoff/dsc_common.toml"]
# The design file of the patched copy: RTL, SRAM model, bench and reference model with the derivative's patch
# (make w256-patch)
design = "build/dsc_w256/design.json"
patience = 3

# The patched copy synthesized with the released settings (make w256-synth), and the derivative's database
[files]
synth = "build/dsc_w256/synth/dsc.v"
def = "build/dsc_w256/results/6_final.def"
gds = "build/dsc_w256/results/6_final.gds"

# The data SRAM of 256 bits, with the copy's model of it. The tag SRAM and the 256x128 data SRAM of the released
# block are named in the shared part; the latter has no instance here.
[[macro]]
name = "fakeram7_256x256"
model = ["build/dsc_w256/source/rtl/models/fakeram7_256x256.sv"]

# The bench takes the first +period_ns it is given, and the sign-off command appends the design's own period after
# this one.
[power]
workload = "test=workload +period_ns=1.1111"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]
vars = { PERIOD = "1111.1" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]
