# A buffer at every port whose net meets logic, so that the block's pins see one known cell

set block [ord::get_db_block]
set port_buffer $::env(PORT_BUFFER_CELL)

proc is_buffer {iterm} {
    regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]
}

set buffered {}
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fab_clk}} continue
    set meets_logic 0
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            if {![is_buffer $iterm]} {
                set meets_logic 1
            }
        }
    }
    if {!$meets_logic} continue
    set name [regsub -all {[][]} [$bterm getName] _]
    lappend buffered [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name port_buffer_$name -net_name port_net_$name]
    lappend port_nets [$bterm getNet]
}

# Later repairs would take the buffers out again, or hang logic on the port's side of one: setup repair
# with a 30 ps margin put two gates on ntc_done_draw[3] beside its buffer (layout R14).
if {[llength $buffered]} {
    set_dont_touch $buffered
    foreach net $port_nets {
        $net setDoNotTouch 1
    }
}
global_connect
puts "port buffers: [llength $buffered] inserted"
