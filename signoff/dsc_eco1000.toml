include = ["signoff/dsc_eco1000.limits.toml", "signoff/dsc_power.toml", "signoff/dsc_common.toml", "signoff/dsc_eco.toml"]
name = "dsc_eco1000"
# The design file of the patched RTL copy, which make writes with the bin's build (make eco-patch ECO_BIN=1000)
design = "$eco/design.json"
patience = 3

# The frozen 870 MHz build and this bin's ECO copy of it
[vars]
frozen = "build/dsc"
eco = "build/dsc_eco1000"

# Power comes from the workload run at the raised clock. The bench takes the first +period_ns it is given, and
# the sign-off command appends the design's own period after this one.
[power]
workload = "test=workload +period_ns=1.0"

[[mode]]
name = "func"
sdc = ["constraints/dsc_func.sdc"]
vars = { PERIOD = "1000.0" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_shift.sdc"]

# The patched RTL copy, synthesized with the frozen synthesis settings (make eco-patch-synth ECO_BIN=1000)
[files]
synth = "$eco/synth/dsc.v"

# Cells may be sized, swapped in threshold, moved or added as buffers, and round 6 replaces the next-state
# logic of the epoch counters (u_epoch.count_q) by the patched RTL's: it adds and removes logic cells, which
# 'logic' forbids, so that is the one item that this bin no longer keeps. Registers keep their names, places,
# clocks and scan connections; the equivalence checks hold the function.
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
