# A buffer at every port whose net meets logic, so that the block's pins see one known cell

set block [ord::get_db_block]
set port_buffer $::env(PORT_BUFFER_CELL)

proc is_buffer {iterm} {
    regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]
}

set buffered {}
set port_nets {}
set kept_inputs {}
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

    # An input that placement already buffered keeps its net as it is. Setup repair on the mended RTL remapped
    # gates of ntc_done_draw[2] and [3] onto the pin's side of placement's buffer, where no cell stood between.
    if {!$meets_logic} {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend kept_inputs $net
        }
        continue
    }
    set name [regsub -all {[][]} [$bterm getName] _]
    lappend buffered [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name port_buffer_$name -net_name port_net_$name]
    lappend port_nets [$bterm getNet]
}

set inserted [llength $buffered]

# Output drivers: with PORT_OUTPUT_DRIVER set (a drive strength such as x4), every output that a buffer or an
# inverter drives gets that cell at that strength, kept like a port buffer. The port's pin then sees a strong cell
# with a short edge, and hold repair, which may not touch the port's net, pads the path ahead of it, where the
# delay cells drive small loads and rise and fall alike. On W6, hold cells that drove ret1_data[179] left it
# 155 ps to fall and 122 ps to rise at SS.
set resized 0
set drivers 0
if {[info exists ::env(PORT_OUTPUT_DRIVER)] && $::env(PORT_OUTPUT_DRIVER) ne ""} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT" || [$net isDoNotTouch]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || ![is_buffer $iterm]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)x[0-9p]+(_ASAP7_75t_)([RLS]+)$} $name -> function suffix vt]} {
                error "output [$bterm getName]: its driver [$inst getName] is a $name, not a plain buffer or inverter"
            }
            set master [[ord::get_db] findMaster ${function}$::env(PORT_OUTPUT_DRIVER)${suffix}$vt]
            if {$master eq "NULL"} {
                error "no cell ${function}$::env(PORT_OUTPUT_DRIVER)${suffix}$vt for output [$bterm getName]"
            }
            if {$master ne [$inst getMaster]} {
                $inst swapMaster $master
                incr resized
            }
            lappend buffered $inst
            lappend port_nets $net
            incr drivers
        }
    }
    puts "output drivers: $drivers outputs driven by a kept $::env(PORT_OUTPUT_DRIVER) cell, $resized resized"
}

# Later repairs would take the buffers out again, or hang logic on the port's side of one: setup repair
# with a 30 ps margin put two gates on ntc_done_draw[3] beside its buffer (layout R14).
if {[llength $buffered]} {
    set_dont_touch $buffered
    foreach net $port_nets {
        $net setDoNotTouch 1
    }
}
foreach net $kept_inputs {
    $net setDoNotTouch 1
}
global_connect
puts "port buffers: $inserted inserted, [llength $kept_inputs] buffered inputs kept"
