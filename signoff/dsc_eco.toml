# What the configurations of the databases that ECO rounds reach from the frozen one share. Each names its own
# copy as the variable eco.

# Each bin names its own synthesized netlist and what of the frozen layout it keeps.
[files]
def = "$eco/results/6_final.def"
gds = "$eco/results/6_final.gds"

[frozen]
start = "$frozen/results/6_final.def"
# Signals route on M2 to M7, so the grid above them stays as it is.
layers = ["M8", "V8", "M9"]
