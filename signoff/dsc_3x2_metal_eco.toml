include = ["signoff/dsc_3x2_metal_eco.limits.toml", "signoff/dsc_3x2_power.toml", "signoff/dsc_common.toml"]
# The design file of the patched copy: RTL, bench and reference model with the revision's patch (make metal-patch)
design = "build/dsc_3x2_metal_eco/design.json"
patience = 3

# The patched copy synthesized with the frozen settings (make metal-patch-synth), and the revision's database
[files]
synth = "build/dsc_3x2_metal_eco/synth/dsc.v"
def = "build/dsc_3x2_metal_eco/results/6_final.def"
gds = "build/dsc_3x2_metal_eco/results/6_final.gds"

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

# Metal-only: every cell of the base, fill included, keeps its master and place, and the spares that the revision
# wires in were already there. The layers listed are those whose wires and vias the revision leaves as they are.
# Its changed nets route on M2 to M5, three old M6 wires went with the nets that gained a load, and the check counts
# each new VIA12 on M1, so M1 to M6 and V1 to V5 are the revision's new masks.
[frozen]
start = "build/dsc_3x2/results/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
