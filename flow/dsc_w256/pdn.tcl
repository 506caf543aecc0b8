# dsc_w256 power grid: the 2:1 block's, over this level's SRAMs

source [file dirname [info script]]/../dsc/pdn.tcl
