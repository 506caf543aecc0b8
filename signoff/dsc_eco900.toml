include = ["signoff/dsc_eco900.limits.toml", "signoff/dsc_power.toml", "signoff/dsc_common.toml", "signoff/dsc_eco.toml"]
name = "dsc_eco900"
design = "design.json"
patience = 3

# The frozen 870 MHz build and this bin's ECO copy of it
[vars]
frozen = "build/dsc"
eco = "build/dsc_eco900"

# Power comes from the workload run at the raised clock. The bench takes the first +period_ns it is given, and
# the sign-off command appends the design's own period after this one.
[power]
workload = "test=workload +period_ns=1.1111"

[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]
vars = { PERIOD = "1111.1" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]

[files]
synth = "$frozen/synth/dsc.v"

# Cells may be sized, swapped in threshold, moved or added as buffers. All else stays as frozen.
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
