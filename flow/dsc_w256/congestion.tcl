# dsc_w256 congestion: the 2:1 block's report, whose SRAM band and strip the bank row keeps

source [file dirname [info script]]/../dsc/congestion.tcl
