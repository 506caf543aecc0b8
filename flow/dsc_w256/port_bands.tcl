# dsc_w256 port bands: each interface's name, the pattern of its ports, the pattern of its port registers (the
# registers that its inputs reach and that drive its outputs through logic alone) and, where it is wider than
# PORT_BAND_MIN_WIDTH, the band's least width in um. place.tcl fences them at the
# pins, and the floorplan check compares the fences with the pins.

proc port_bands {} {
    set bands {}
    for {set port 0} {$port < 4} {incr port} {
        lappend bands [list lookup$port "^lkp${port}_" \
            [format {^g_port\[%d\]\.u_port\.(head_req|skid_req|lkp_ready|skid_valid|head_valid|u_gate_head|u_gate_skid)} $port]]
        lappend bands [list return$port "^ret${port}_" \
            [format {^u_return_xbar\.(g_port\[%d\]\.(data|tag)_q|ret_(valid|err)\[%d\])} $port $port]]
    }
    lappend bands [list miss {^miss_} {^u_miss_link\.(miss_req|miss_valid|credits)}]
    lappend bands [list fill {^fill_} {^u_fill\.(g_slot\[[0-9]\]\.(data|err|id|u_slot_gate)|tail|fill_ready|slot_valid)}]
    # The retire notice reaches every draw slot's consumer count (u_epoch.count_q), which therefore stands with
    # the notice registers; the band takes the 30 um between bank 2's data SRAM and bank 3's, under bank 3's tag.
    lappend bands [list notices {^ntc_} {^(u_gen_table\.(cmd_arg_q|cmd_op_q|cmd_ready_q|cmd_full_q)|u_epoch\.(done_ready_q|count_q))} 28]
    return $bands
}
