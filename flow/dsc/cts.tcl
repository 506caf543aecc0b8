# dsc clock trees

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own and clock them well before the
# registers, so their clock pins leave core_clk here and join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "SRAM [$inst getName] has no clock"
    }
    if {[$net getName] ne "core_clk"} {
        error "SRAM [$inst getName] is clocked by [$net getName], not straight from core_clk"
    }
    lappend sram_clocks $pin
    $pin disconnect
}

# Trees
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
    -max_skew $::env(CTS_MAX_SKEW)

# Leaf nets of core_clk: nets of the tree that drive register clock pins, found by walking down
# from the port through the tree's buffers. Nets behind clock gates are left out, because the SRAMs
# run on the free clock.
proc leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV)} $name]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[string match SDF* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net that feeds the leaf
# buffer nearest that pin, so it is clocked with the registers around it. The clock pins sit at the top
# of the macros, above the rows of the bank channel, and hung straight on a leaf net they slowed its
# edges past the slew limit. The buffer is the strongest cell of the tree, because an SRAM's clock pin
# takes 25 fF: behind a buffer of the leaf's size the SRAMs were clocked up to 17 ps after the latest
# register (layout R8).
set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set leaves [leaf_nets [[$block findBTerm core_clk] getNet]]
if {![llength $leaves]} {
    error "core_clk has no leaf nets after clock_tree_synthesis"
}
foreach pin $sram_clocks {
    lassign [centre_of [$pin getBBox]] x y
    set best ""
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            lassign [centre_of [[$iterm getInst] getBBox]] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name [regsub -all {[.]} [[$pin getInst] getName] _]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
    set clock_net [odb::dbNet_create $block clknet_sram_$name]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM %s clocked by %s beside %s, from %s" [[$pin getInst] getName] [$buffer getName] \
        [$leaf_buffer getName] [$parent getName]]
}
global_connect
detailed_placement

# fab_clk
# In shift mode the tester clocks both pins in phase, and the register bridge passes data between
# the domains. The small fab_clk tree would run about 190 ps ahead of core_clk and fail hold there,
# so a chain of buffers at its root brings its mean arrival up to core_clk's at both corners. The
# chain takes the tree's threshold so that it scales with the tree from corner to corner.
proc arrival_gap {} {
    set gap -1e9
    foreach corner $::env(CORNERS) {
        set gap [expr {max($gap, [mean_clock_arrival core_clk $corner] - [mean_clock_arrival fab_clk $corner])}]
    }
    return $gap
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set root [[$block findBTerm fab_clk] getNet]
for {set count 0} {$count < 40} {incr count} {
    if {[arrival_gap] <= $::env(CLOCK_BALANCE_TOLERANCE)} break
    insert_buffer -net [$root getName] -buffer_cell $::env(CLOCK_DELAY_CELL) \
        -buffer_name fab_clk_delay -net_name fab_clk_delayed
    estimate_parasitics -placement
}
if {[arrival_gap] > $::env(CLOCK_BALANCE_TOLERANCE)} {
    error "fab_clk is still [format %.1f [arrival_gap]] ps ahead of core_clk after $count delay buffers"
}
foreach corner $::env(CORNERS) {
    puts [format "fab_clk at %s: %d delay buffers, mean arrival %.1f ps against %.1f ps for core_clk" $corner $count \
        [mean_clock_arrival fab_clk $corner] [mean_clock_arrival core_clk $corner]]
}
