include = ["signoff/dsc_3x2.limits.toml", "signoff/dsc_3x2_power.toml", "signoff/dsc_common.toml"]
design = "build/dsc_3x2/design.json"
patience = 3

[files]
synth = "build/dsc_3x2/synth/dsc.v"
def = "build/dsc_3x2/results/6_final.def"
gds = "build/dsc_3x2/results/6_final.gds"

# The bench and the workload run at the derivative's clock. The bench takes the first +period_ns it is
# given, and the sign-off command appends the design's own period after this one.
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
