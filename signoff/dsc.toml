include = ["signoff/dsc.limits.toml", "signoff/dsc_power.toml", "signoff/dsc_common.toml"]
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
