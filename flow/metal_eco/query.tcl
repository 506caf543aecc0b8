# Spare cells and registers of the base database, for the binding plan

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out_dir $::env(METAL_ECO_DIR)
set pool $::env(SPARE_CELLS)

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

# Spares: name prefix and pool master. A spare is free while its output drives nothing and every input is on
# the net of a tie-low cell.
set spares [open $out_dir/spares.tsv w]
puts $spares "# name\tmaster\tx\ty\tfree\ttie_net"
set count 0
set free_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]] || $master ni $pool} continue
    set free 1
    set tie_net -
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set free 0
            }
            continue
        }
        set tied 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                    set tie_net [$net getName]
                }
            }
        }
        if {!$tied} {
            set free 0
        }
    }
    lassign [center $inst] x y
    puts $spares "[$inst getName]\t$master\t$x\t$y\t$free\t$tie_net"
    incr count
    incr free_count $free
}
close $spares
puts "spares: $count of the pool's types, $free_count free"
if {$free_count == 0} {
    puts "ERROR: no free spare in the database"
    exit 1
}

# Macros with their halos, as blockages for the cone's synthesis
set macros [open $out_dir/macros.tsv w]
puts $macros "# name\txmin\tymin\txmax\tymax"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $margin west south east north
    puts $macros "[$inst getName]\t[expr {[$box xMin] - $west}]\t[expr {[$box yMin] - $south}]\t[expr {[$box xMax] + $east}]\t[expr {[$box yMax] + $north}]"
}
close $macros

# Registers: place, output and data nets
set registers [open $out_dir/registers.tsv w]
puts $registers "# name\tmaster\tx\ty\toutput_pin\toutput_net\td_net"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set output_pin -
    set output_net -
    set d_net -
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && $output_pin eq "-"} {
            set output_pin $pin
            set output_net [net_name $iterm]
        } elseif {$pin eq "D"} {
            set d_net [net_name $iterm]
        }
    }
    lassign [center $inst] x y
    puts $registers "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t$output_pin\t$output_net\t$d_net"
}
close $registers
