# What the configurations of the databases that ECO rounds reach from the frozen one share. Each names its own
# copy as the variable eco.

[files]
synth = "$frozen/synth/dsc.v"
def = "$eco/results/6_final.def"
gds = "$eco/results/6_final.gds"

# Cells may be sized, swapped in threshold, moved or added as buffers. All else stays as frozen.
[frozen]
start = "$frozen/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
# Signals route on M2 to M7, so the grid above them stays as it is.
layers = ["M8", "V8", "M9"]
