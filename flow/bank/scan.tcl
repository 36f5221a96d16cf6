source [file dirname [info script]]/../common/platform.tcl
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)

read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[llength [lmap pattern $scan_exclude { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name $inst]
}
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]

# REGIONS
# The flops are cut by height into one strip a chain, north to south, with lengths equal within one
# flop. Each strip is walked in bands of about ten rows, west to east and back, in an even number of
# bands, so every chain starts and ends at the west edge, where its scan pins are.
set flops [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $flops]]
set total [llength $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set first [expr {$last + 1}]
    set top [lindex $strip 0 1]
    set bottom [lindex $strip end 1]
    set bands [expr {max(2, 2 * round(($top - $bottom) / double($dbu) / $scan_band_height / 2.0))}]
    set band_height [expr {($top - $bottom + 1) / double($bands)}]
    set walk {}
    for {set band 0} {$band < $bands} {incr band} {
        set members {}
        foreach entry $strip {
            if {min($bands - 1, int(($top - [lindex $entry 1]) / $band_height)) == $band} { lappend members $entry }
        }
        lappend walk {*}[lsort -integer -index 0 [expr {$band % 2 ? "-decreasing" : "-increasing"}] $members]
    }
    lappend chains $walk
}

# STITCHING
# SDFH has only QN, so each flop inverts what it passes on. The report gives the names as the netlist
# writes them, without the database's escapes.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > 0} {
        if {$net ne "NULL"} { $bterm disconnect }
        set net [odb::dbNet_create $block "${name}_chain"]
        $bterm connect $net
    }
    return $net
}

set report [open $build/scan_chains.txt w]
puts $report "chain length scan_in scan_out"
set chain 0
foreach walk $chains {
    puts $report "$chain [llength $walk] scan_in\[$chain\] scan_out\[$chain\]"
    incr chain
}
puts $report ""
puts $report "chain position flop"

set tie_nets {}
set chain 0
foreach walk $chains {
    set net [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach entry $walk {
        set inst [lindex $entry 3]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        puts $report "$chain $position [string map {\\ {}} [lindex $entry 2]]"
        incr position
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        lappend tie_nets $old
    }
    $out connect $net
    incr chain
}
close $report

# The RTL ties scan_out low. Remove the tie cells that drive nothing now.
set removed 0
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
    }
    odb::dbNet_destroy $net
}

# CHECK
set stitched 0
foreach entry $flops {
    if {[[[lindex $entry 3] findITerm SI] getNet] ne "NULL"} { incr stitched }
}
set lengths [lmap walk $chains { llength $walk }]
set wire 0.0
foreach walk $chains {
    for {set i 1} {$i < [llength $walk]} {incr i} {
        set a [lindex $walk [expr {$i - 1}]]
        set b [lindex $walk $i]
        set wire [expr {$wire + (abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
    }
}
set summary [open $build/scan.rpt w]
puts $summary [format "%-24s %10d" "chains" $chain_count]
puts $summary [format "%-24s %10s" "lengths" [join $lengths /]]
puts $summary [format "%-24s %10d of %d" "flops stitched" $stitched $total]
puts $summary [format "%-24s %10.0f um" "chain wire (Manhattan)" $wire]
puts $summary [format "%-24s %10d" "tie cells removed" $removed]
close $summary
if {$stitched != $total || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chains are incomplete or unequal: $lengths, $stitched of $total stitched"
}

write_db $build/scan.odb
