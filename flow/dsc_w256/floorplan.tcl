# dsc_w256 floorplan: the 2:1 block's outline, rows, taps, halos and strip with this level's bank row (bank_row.tcl)

source [file dirname [info script]]/../dsc/floorplan.tcl
