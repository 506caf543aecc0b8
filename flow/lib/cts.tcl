# Clock trees

set block [ord::get_db_block]
set balance_corner [lindex $::env(CORNERS) 0]
source [file dirname [info script]]/clock_tree.tcl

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
build_clock_trees $::env(CTS_ROOT_BUF) $::env(CTS_BUF_LIST) $::env(CTS_MAX_SKEW)

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
set core_root [[$block findBTerm core_clk] getNet]
report_leaf_spread core_clk $core_root $balance_corner "stock tree"

# Branch balance
# The tree builder balances clock gates coarsely: behind a gate with eight registers and one buffer, the
# registers were clocked 15 to 30 ps before those of the largest gates and of the deepest free leaves
# (layout R11). A whole buffer is too coarse to even that out, since one stage takes 25 to 30 ps at the
# slow corner, so the buffers move between thresholds instead, a few ps a step. The highest buffers
# whose leaves all arrive more than CLOCK_TRIM_BAND before the middle of the registers' spread go to a
# slower threshold, those whose leaves all arrive more than that after it to a faster one, and the check
# repeats on the new arrivals. A buffer never moves back, so that the rounds settle. The registers are
# balanced first, and the SRAMs' branches once they hang on the tree, within two bands below the latest
# register leaf.
proc balance_branches {root corner middle latest moves_name} {
    upvar $moves_name moves
    set band $::env(CLOCK_TRIM_BAND)
    for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
        set moved [trim_thresholds $root $corner $::env(CLOCK_TRIM_ORDER) \
            [list [expr {$middle - $band}] [expr {$middle + $band}]] [list [expr {$latest - 2 * $band}] $latest] moves]
        estimate_parasitics -placement
        puts "branch balance, round $round: $moved buffers moved"
        if {!$moved} break
    }
}

lassign [register_leaf_span $core_root $balance_corner] earliest latest
set middle [expr {($earliest + $latest) / 2.0}]
set moves {}
balance_branches $core_root $balance_corner $middle $latest moves
report_leaf_spread core_clk $core_root $balance_corner "balanced registers"

# SRAM clock buffers
# Each SRAM is clocked by the strongest tree buffer, placed at its clock pin because the pin takes 25 fF
# and a long wire after the buffer made the SRAMs late. A second buffer feeds it from beside a buffer
# of the free clock, on that buffer's input net, where the net's wire already runs: hung straight on the
# tree, the wire to the SRAM slowed the latest register leaf by 14 ps. The root buffer is left out,
# since feeds on the clock port's net slowed the whole tree. The SRAMs are aimed at the late end of the
# registers' spread, inside it: clocked at its middle, the paths into their inputs, which also carry
# the SRAMs' hold delay, set the worst setup slack, and clocked after it (layout R11, up to 6 ps) they
# widened the skew. The free buffer is chosen by arrival, not by distance, because the clock pins
# of the 2:1 block sit at the north edge, where the nearest buffers are the root and the deepest leaves.
# A first feed beside the nearest free buffer gives the delay from a feed's input to the SRAM, the free
# buffers whose input arrival plus that delay come closest to the aim are tried, and the best one is kept.
set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set free_cells {}
dict for {cell branch} [clock_cells $core_root] {
    if {$cell ne "" && ![lindex $branch 2] && [string match BUF* [[$cell getMaster] getName]]
        && [[clock_input $cell] getNet] ne $core_root} {
        lappend free_cells $cell
    }
}
lassign [register_leaf_span $core_root $balance_corner] earliest latest
set target [expr {$latest - $::env(CLOCK_TRIM_BAND)}]
set inputs {}
foreach cell $free_cells {
    dict set inputs $cell [sink_arrival [clock_input $cell] $balance_corner]
}

set feeds {}
foreach pin $sram_clocks {
    lassign [centre_of [$pin getBBox]] x y
    set name [regsub -all {[.]} [[$pin getInst] getName] _]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
    set clock_net [odb::dbNet_create $block clknet_sram_$name]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    place_outside $buffer [$pin getInst] $x $y

    set feed [odb::dbInst_create $block $sram_buffer clkfeed_sram_$name]
    set feed_net [odb::dbNet_create $block clknet_feed_$name]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    set nearest ""
    foreach cell $free_cells {
        lassign [centre_of [$cell getBBox]] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $cell
            set nearest_distance $distance
        }
    }
    hang_beside $feed $nearest
    lappend feeds $feed $buffer $x $y
}
global_connect
detailed_placement
estimate_parasitics -placement

# With CLOCK_SRAM_RADIUS set, only free buffers within that distance (um) of the SRAM's clock pin are tried.
# On the 3:2 derivative the candidates ranked by arrival alone lay up to the width of the block away, and the
# wire from there made SRAMs up to 52 ps late (trial F2).
set radius 1e12
if {[info exists ::env(CLOCK_SRAM_RADIUS)] && $::env(CLOCK_SRAM_RADIUS) ne ""} {
    set radius [expr {$::env(CLOCK_SRAM_RADIUS) * [$block getDbUnitsPerMicron]}]
}
foreach {feed buffer x y} $feeds {
    set through [expr {[leaf_arrival $buffer $balance_corner] - [sink_arrival [$feed findITerm A] $balance_corner]}]
    set ranked {}
    dict for {cell arrival} $inputs {
        lassign [centre_of [$cell getBBox]] cell_x cell_y
        if {$arrival ne "" && abs($cell_x - $x) + abs($cell_y - $y) <= $radius} {
            lappend ranked [list [expr {abs($arrival + $through - $target)}] $cell]
        }
    }
    if {![llength $ranked]} {
        error "no free clock buffer within CLOCK_SRAM_RADIUS of [$buffer getName]"
    }
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 $::env(CLOCK_SRAM_CANDIDATES)-1] {
        set cell [lindex $entry 1]
        hang_beside $feed $cell
        estimate_parasitics -placement
        set miss [expr {abs([leaf_arrival $buffer $balance_corner] - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $cell
            set best_miss $miss
        }
    }
    hang_beside $feed $best
    estimate_parasitics -placement
    puts [format "SRAM clock %s fed beside %s, %.1f ps against %.1f ps aimed" [$buffer getName] [$best getName] \
        [leaf_arrival $buffer $balance_corner] $target]
}
global_connect
detailed_placement
estimate_parasitics -placement

balance_branches $core_root $balance_corner $middle $latest moves
global_connect
detailed_placement
estimate_parasitics -placement
report_leaf_spread core_clk $core_root $balance_corner "balanced tree"

# Registers behind late ports
# A port budget counts from the registers' mean arrival. With CLOCK_LATE_PORTS set (the 3:2 derivative's
# notice pins, whose paths into the epoch counters were the 900 MHz database's worst on the 2:1 block), no leaf
# buffer that clocks a register behind those ports may run ahead of that mean. Such leaves move to a slower
# threshold, a step a round.
set late_ports {}
if {[info exists ::env(CLOCK_LATE_PORTS)]} {
    set late_ports $::env(CLOCK_LATE_PORTS)
}
if {[llength $late_ports]} {
    set late_registers {}
    foreach cell [get_fanout -from [get_ports $late_ports] -endpoints_only -only_cells] {
        if {[get_full_name $cell] ne ""} {
            dict set late_registers [[sta::sta_to_db_inst $cell] getName] 1
        }
    }
    proc late_arrivals {root corner late_registers} {
        set registers {}
        set leaves {}
        dict for {leaf sinks} [clock_leaves $root] {
            foreach iterm $sinks {
                set time [sink_arrival $iterm $corner]
                if {$time eq "" || [[[$iterm getInst] getMaster] isBlock]} continue
                lappend registers $time
                if {[dict exists $late_registers [[$iterm getInst] getName]]} {
                    dict lappend leaves $leaf $time
                }
            }
        }
        list [mean_of $registers] $leaves
    }
    for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
        lassign [late_arrivals $core_root $balance_corner $late_registers] mean leaves
        set moved 0
        dict for {leaf times} $leaves {
            set master [threshold_step [$leaf getMaster] $::env(CLOCK_TRIM_ORDER) 1]
            if {[tcl::mathfunc::min {*}$times] < $mean && $master ne ""} {
                $leaf swapMaster $master
                incr moved
            }
        }
        estimate_parasitics -placement
        puts "registers behind $late_ports, round $round: $moved leaf buffers moved"
        if {!$moved} break
    }
    lassign [late_arrivals $core_root $balance_corner $late_registers] mean leaves
    set times [concat {*}[dict values $leaves]]
    puts [format "registers behind %s at %s: %d from %.1f to %.1f ps against the registers' mean of %.1f ps" $late_ports \
        $balance_corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# fab_clk
# In shift mode the tester clocks both pins in phase, and the register bridge passes data between
# the domains. The small fab_clk tree would run about 190 ps ahead of core_clk and fail hold there,
# so a chain of buffers at its root brings its mean arrival up to core_clk's at both corners. The
# chain takes the tree's threshold so that it scales with the tree from corner to corner. One step of
# the chain overshot by up to 16 ps (layout R12: 360.6 ps of insertion against 350), so the buffer that
# drives the tree is then swapped for the cell of CLOCK_DELAY_TRIM_CELLS that leaves the least overshoot.
proc arrival_gap {} {
    set gap -1e9
    foreach corner $::env(CORNERS) {
        set gap [expr {max($gap, [mean_clock_arrival core_clk $corner] - [mean_clock_arrival fab_clk $corner])}]
    }
    return $gap
}

set root [[$block findBTerm fab_clk] getNet]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set chain {}
for {set count 0} {$count < 40} {incr count} {
    if {[arrival_gap] <= $tolerance} break
    lappend chain [insert_buffer -net [$root getName] -buffer_cell $::env(CLOCK_DELAY_CELL) \
        -buffer_name fab_clk_delay -net_name fab_clk_delayed]
    estimate_parasitics -placement
}
if {[arrival_gap] > $tolerance} {
    error "fab_clk is still [format %.1f [arrival_gap]] ps ahead of core_clk after $count delay buffers"
}

if {[llength $chain]} {
    # insert_buffer puts each new buffer at the root, so the first one made drives the tree.
    set last [lindex $chain 0]
    set best_cell [[$block findInst [get_name $last]] getMaster]
    set best_gap [arrival_gap]
    foreach cell $::env(CLOCK_DELAY_TRIM_CELLS) {
        replace_cell $last $cell
        estimate_parasitics -placement
        set gap [arrival_gap]
        if {$gap <= $tolerance && $gap > $best_gap} {
            set best_gap $gap
            set best_cell [[ord::get_db] findMaster $cell]
        }
    }
    replace_cell $last [$best_cell getName]
    estimate_parasitics -placement
    puts "fab_clk chain ends on [$best_cell getName]"
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    puts [format "fab_clk at %s: %d delay buffers, mean arrival %.1f ps against %.1f ps for core_clk" $corner $count \
        [mean_clock_arrival fab_clk $corner] [mean_clock_arrival core_clk $corner]]
}
