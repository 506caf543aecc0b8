# dsc_3x2 pins
# The derivative keeps the 2:1 block's pin plan: the hub's order spread evenly over the south edge, and on the
# north edge core_clk at the middle with the other pins in the gaps between the banks, which its bank row has too.

source [file dirname [info script]]/../dsc/pins.tcl
