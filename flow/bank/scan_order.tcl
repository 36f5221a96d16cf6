# SCAN ORDER BY CLOCK ARRIVAL
# The placement order runs across leaves whose clocks arrive up to 70 ps apart, and a hop from an
# early leaf to a late one misses hold by as much (2,211 scan hops under the margin at FF, run B1).
# Once the tree is built, each chain is cut into windows of scan_order_window flops in its placement
# order, and each window is walked again leaf by leaf, the latest leaf first and nearest neighbour
# within a leaf. Every hop inside a window then stays on one leaf or runs from a later leaf to an
# earlier one, and the walk stays as local as the window.
source [file dirname [info script]]/../common/leaf_walk.tcl

sta::worst_slack_cmd max
set order_file [open $build/scan_chains_cts.txt w]
puts $order_file "chain length scan_in scan_out"
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set walks {}
set wire_before 0.0
set wire_after 0.0
proc walk_wire {insts} {
    set wire 0.0
    for {set i 1} {$i < [llength $insts]} {incr i} {
        lassign [[lindex $insts [expr {$i - 1}]] getLocation] x0 y0
        lassign [[lindex $insts $i] getLocation] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $wire
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set members {}
    while {1} {
        set driver [scan_link_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match SDF* [[$inst getMaster] getName]]} { error "scan order: [$inst getName] drives chain $chain" }
        set members [linsert $members 0 $inst]
        set net [[$inst findITerm SI] getNet]
    }
    set first_net [[[lindex $members 0] findITerm SI] getNet]

    set walk {}
    lassign [[lindex $members 0] getLocation] x y
    for {set start 0} {$start < [llength $members]} {incr start $scan_order_window} {
        set window [lrange $members $start [expr {$start + $scan_order_window - 1}]]
        foreach entry [leaf_walk $window $x $y] {
            lappend walk [lindex $entry 0]
        }
        lassign [[lindex $walk end] getLocation] x y
    }

    set wire_before [expr {$wire_before + [walk_wire $members]}]
    set wire_after [expr {$wire_after + [walk_wire $walk]}]

    # Stitch
    foreach inst $members { [$inst findITerm SI] disconnect }
    set net $first_net
    foreach inst $walk {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # The port gets a buffer of its own from the new last flop, and the buffers that fed it from
    # the old one are removed once they drive nothing.
    set old_net [$port getNet]
    set box [$port getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_buffer_${chain}_out"]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    while {$old_net ne "NULL" && ![llength [$old_net getBTerms]] \
            && ![llength [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        set driver ""
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        odb::dbNet_destroy $old_net
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set old_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
    }
    puts $order_file "$chain [llength $walk] scan_in\[$chain\] scan_out\[$chain\]"
    lappend walks $walk
}
puts $order_file ""
puts $order_file "chain position flop"
set chain 0
foreach walk $walks {
    set position 0
    foreach inst $walk {
        puts $order_file "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
    incr chain
}
close $order_file
set dbu [$block getDbUnitsPerMicron]
set scan_order_report [format "scan order by clock arrival: %d chains in windows of %d, chain wire %.0f um (was %.0f)" \
    $chain_count $scan_order_window [expr {$wire_after / $dbu}] [expr {$wire_before / $dbu}]]
puts $scan_order_report
