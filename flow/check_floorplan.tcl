source [file dirname [info script]]/common/platform.tcl
source $::env(LEVEL_SETTINGS)

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set failures 0

proc result {ok name detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc on_step {value step} {
    set count [expr {$value / $step}]
    return [expr {abs($count - round($count)) < 1e-6}]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A deliberately wrong input, to show that the check fails on it: one pin moved to the north edge.
if {[info exists ::env(FAULT_PIN)]} {
    place_pin -pin_name $::env(FAULT_PIN) -layer M5 -location [list [expr {$width / 4}] $height] \
        -pin_size {0.024 0.192} -force_to_die_boundary
}

# OUTLINE
set aspect_now [expr {$height / $width}]
result [expr {[on_step $width $outline_step_x] && [on_step $height $outline_step_y]}] outline_grid \
    "$width x $height um on steps of $outline_step_x x $outline_step_y"
result [expr {abs($aspect_now / $aspect - 1.0) <= $aspect_tolerance}] outline_aspect \
    [format "%.4f against %.2f within %.0f%%" $aspect_now $aspect [expr {100 * $aspect_tolerance}]]
set insets [list [microns [$core xMin]] [microns [$core yMin]] \
    [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
result [expr {[llength [lsearch -all -not -exact $insets $core_inset]] == 0}] core_inset "$insets um"

# UTILIZATION
set used 0.0
set macros_found {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros_found $inst
    } else {
        lappend cells $inst
    }
}
set utilization_now [expr {$used / ([$core dx] * double([$core dy]))}]
result [expr {$utilization_now <= $utilization}] utilization \
    [format "%.1f%% (cells, taps and macros over the core), at most %.0f%%" [expr {100 * $utilization_now}] \
    [expr {100 * $utilization}]]

# MACROS
set columns [dict create]
set macro_ok 1
foreach inst $macros_found {
    regexp $lane_pattern [$inst getName] -> lane
    dict lappend columns $lane $inst
    set box [$inst getBBox]
    if {![on_step [microns [$box xMin]] $macro_step_x] || ![on_step [microns [$box yMin]] $macro_step_y]} {
        set macro_ok 0
        puts "     [$inst getName] is off the macro grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set macro_ok 0
        puts "     [$inst getName] is not fixed"
    }
}
result [expr {[llength $macros_found] == 3 * [dict size $columns] && $macro_ok}] macro_placement \
    "[llength $macros_found] macros in [dict size $columns] lanes, on the grid and fixed"

set orientation_ok 1
set column_x [dict create]
dict for {lane insts} $columns {
    set expected [expr {$lane == 0 ? "MY" : "R0"}]
    set xs {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [$box xMin]
        if {[$inst getOrient] ne $expected} {
            set orientation_ok 0
            puts "     [$inst getName] is [$inst getOrient], lane $lane needs $expected"
        }
        # Signal pins must face the channel: east side for the inner column, west for the outer.
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
            set facing [expr {$lane == 0 ? [$box xMax] - $pin_x : $pin_x - [$box xMin]}]
            if {$facing > [$box getDX] / 4} {
                set orientation_ok 0
                puts "     [$inst getName] pin [[$iterm getMTerm] getName] does not face the channel"
                break
            }
        }
    }
    dict set column_x $lane [lsort -unique $xs]
}
result $orientation_ok macro_orientation "lane 0 MY pins east, lane 1 R0 pins west"
if {[dict exists $column_x 0] && [dict exists $column_x 1]} {
    set inner_edge [[[lindex [dict get $columns 0] 0] getBBox] xMax]
    set outer_edge [lindex [dict get $column_x 1] 0]
    set channel [microns [expr {$outer_edge - $inner_edge}]]
    result [expr {[llength [dict get $column_x 0]] == 1 && [llength [dict get $column_x 1]] == 1 \
        && $inner_edge < $outer_edge && abs($channel - $channel_width) <= 0.1 * $channel_width}] macro_columns \
        [format "lane 0 inner, lane 1 outer, channel %.2f um (about %.0f)" $channel $channel_width]
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros_found {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] keep_out "$intruders cells within $macro_halo um of a macro"

# PINS
set buses [dict create]
set power_pins_ok 1
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} { set power_pins_ok 0 }
            }
        }
        continue
    }
    regexp {^([^\[]+)(?:\[([0-9]+)\])?$} [$bterm getName] -> base bit
    dict lappend buses $base [list [expr {$bit eq "" ? 0 : $bit}] $bterm]
}
set lanes [llength [dict get $buses frag_valid]]
set middle [expr {[$die dy] / 2.0}]
set wrong {}
dict for {base bits} $buses {
    set lane_port 0
    foreach lane_port_prefix $pin_lane_groups {
        if {[string match $lane_port_prefix* $base]} { set lane_port 1 }
    }
    set per_lane [expr {[llength $bits] / $lanes}]
    foreach entry $bits {
        lassign $entry bit bterm
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            lappend wrong "[$bterm getName] has [llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[[$box getTechLayer] getName] ne $pin_layer} {
            lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
        }
        if {[$box xMin] != [$die xMin]} {
            lappend wrong "[$bterm getName] off the west edge"
        }
        if {$base eq "clk" && abs($y - $middle) > $dbu} {
            lappend wrong "clk [format %.2f [microns [expr {$y - $middle}]]] um from the middle"
        }
        if {$lane_port} {
            set north [expr {$y > $middle}]
            if {$north != ($bit / $per_lane == 0)} {
                lappend wrong "[$bterm getName] of lane [expr {$bit / $per_lane}] in the wrong half"
            }
        }
    }
}
foreach line [lrange $wrong 0 9] {
    puts "     $line"
}
result [expr {[llength $wrong] == 0}] pins \
    "[llength $wrong] misplaced; every signal pin on $pin_layer at the west edge, lane 0 north, lane 1 south, clk in the middle"
result $power_pins_ok supply_pins "supply pins on M6"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { incr high }
        }
    }
}
result [expr {$max_routing_layer eq "M6" && $high == 0}] routing_layers \
    "signals $min_routing_layer to $max_routing_layer, $high supply shapes above it"

# SCAN
# Port buffers, the enable's buffer tree and hold buffers on the chains lie between the ports and the
# flops, so a net counts together with every net that it reaches through buffers.
proc buffered_nets {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $nets
}

set plain 0
set scan_flops {}
set enable_nets [buffered_nets [[$block findBTerm $test_enable] getNet]]
set loose 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    set excluded [llength [lmap pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} { set pattern } else continue
    }]]
    if {[regexp {^(DFF|DHL|DLL)} $master] && !$excluded} { incr plain }
    if {[regexp {^SDF} $master]} { lappend scan_flops $inst }
    if {[regexp {^(SDF|ICG)} $master] && [[$inst findITerm SE] getNet] ni $enable_nets} { incr loose }
}
result [expr {$plain == 0}] scan_flops "[llength $scan_flops] scan flops, $plain plain flops or latches"
result [expr {$loose == 0}] scan_enable "$loose scan flops or clock gates with SE off $test_enable"

set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
    puts "NOTE chains                  not stitched yet, so chain count and lengths are not checked"
} else {
    set lengths {}
    set open_ends {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in(.*)$} [$bterm getName] -> index]} continue
        set length 0
        set net [$bterm getNet]
        while {1} {
            set next ""
            foreach reached [buffered_nets $net] {
                foreach iterm [$reached getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
                }
            }
            if {$next eq ""} break
            incr length
            set net [[$next findITerm QN] getNet]
        }
        lappend lengths $length
        set ends {}
        foreach reached [buffered_nets $net] {
            lappend ends {*}[lmap end [$reached getBTerms] {$end getName}]
        }
        if {[lsearch -exact $ends "scan_out$index"] < 0} {
            lappend open_ends "scan_in$index"
        }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result [expr {[tcl::mathop::+ {*}$lengths] == [llength $scan_flops] \
        && ($longest - $shortest) <= 0.1 * $longest}] chains "lengths $lengths"
    result [expr {[llength $open_ends] == 0}] chain_ends \
        "[llength $lengths] chains, [llength $open_ends] not ending at their own scan_out [lrange $open_ends 0 3]"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
