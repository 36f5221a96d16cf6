source [file dirname [info script]]/common/platform.tcl
source $::env(LEVEL_SETTINGS)

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok name detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc on_step {value step} {
    set count [expr {$value / $step}]
    return [expr {abs($count - round($count)) < 1e-6}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Wrong inputs, to show that the check fails on them: a pin moved to the south edge over the
# spine, or a bank turned to another orientation ("u_bank_se R180").
if {[info exists ::env(FAULT_PIN)]} {
    place_pin -pin_name $::env(FAULT_PIN) -layer M5 -location [list [microns [expr {[$die xMax] / 2}]] 0] \
        -pin_size {0.024 0.084} -force_to_die_boundary
}
if {[info exists ::env(FAULT_BANK)]} {
    lassign $::env(FAULT_BANK) fault_bank fault_orientation
    set fault_inst [$block findInst $fault_bank]
    set fault_location [$fault_inst getLocation]
    $fault_inst setPlacementStatus PLACED
    $fault_inst setOrient $fault_orientation
    $fault_inst setLocation {*}$fault_location
    $fault_inst setPlacementStatus FIRM
}

# GRIDS
set row_height $kit_row_height
set site_width $kit_site_width
set m4_pitch [microns [[$tech findLayer M4] getPitchY]]
set m5_pitch [microns [[$tech findLayer M5] getPitchX]]
set m7_pitch [microns [[$tech findLayer M7] getPitchX]]

# BANKS
set expected_orientation {ne R0 se MX nw MY sw R180}
set banks [dict create]
set unnamed {}
set loose {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {_(ne|se|nw|sw)$} [$inst getName] -> corner] || [dict exists $banks $corner]} {
        lappend unnamed [$inst getName]
        continue
    }
    dict set banks $corner $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend loose [$inst getName] }
}
set bank_count_ok [expr {[dict size $banks] == 4 && [llength $unnamed] == 0 && [llength $loose] == 0}]
foreach name $unnamed {
    puts "     $name has no corner of its own in its name"
}
foreach name $loose {
    puts "     $name is not fixed"
}
result $bank_count_ok banks "[dict size $banks] fixed banks, one to a corner ([lsort [dict keys $banks]])"
if {!$bank_count_ok} {
    puts "check_floorplan_top: the four banks are not found, so nothing else is checked"
    exit 1
}

set master [[dict get $banks ne] getMaster]
set bank_width [microns [$master getWidth]]
set bank_height [microns [$master getHeight]]
set bank_area [expr {4 * $bank_width * $bank_height}]
set box [dict create]
dict for {corner inst} $banks {
    dict set box $corner [$inst getBBox]
}
proc edge {corner side} {
    return [microns [[dict get $::box $corner] $side]]
}

# Every bank must stand in its own quadrant of the die.
set middle_x [microns [expr {([$die xMin] + [$die xMax]) / 2.0}]]
set middle_y [microns [expr {([$die yMin] + [$die yMax]) / 2.0}]]
set wrong_corner {}
dict for {corner inst} $banks {
    set east [expr {([edge $corner xMin] + [edge $corner xMax]) / 2 > $middle_x}]
    set north [expr {([edge $corner yMin] + [edge $corner yMax]) / 2 > $middle_y}]
    if {$east != [string match *e $corner] || $north != [string match n* $corner]} {
        lappend wrong_corner [$inst getName]
    }
}
foreach name $wrong_corner {
    puts "     $name is outside the quadrant of its name"
}
result [expr {[llength $wrong_corner] == 0}] bank_corners "[llength $wrong_corner] banks outside the quadrant of their name"

# ORIENTATION
# A bank's signal pins must touch the bank edge that faces the spine.
set orientation_ok 1
set orientations {}
dict for {corner inst} $banks {
    set wanted [dict get $expected_orientation $corner]
    lappend orientations "[string toupper $corner] [$inst getOrient]"
    if {[$inst getOrient] ne $wanted} {
        set orientation_ok 0
        puts "     [$inst getName] is [$inst getOrient], needs $wanted"
    }
    set bank_box [dict get $box $corner]
    set turned_away 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set facing [expr {[string match *e $corner] ? [$pin xMin] == [$bank_box xMin] : [$pin xMax] == [$bank_box xMax]}]
        if {!$facing} { incr turned_away }
    }
    if {$turned_away} {
        set orientation_ok 0
        puts "     [$inst getName] has $turned_away signal pins away from the spine"
    }
}
result $orientation_ok bank_orientation "[join $orientations {, }], port edges to the spine"

# M4 GRID
# Bank pins are on M4, so every copy must keep them on the top's M4 tracks. A copy flipped in y
# does so with its flipped edge off the M4 pitch by twice the track offset.
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    dict set m4_tracks $y 1
}
set off_track 0
set bank_pins 0
set residues {}
dict for {corner inst} $banks {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        incr bank_pins
        if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} { incr off_track }
    }
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set bank_edge [expr {$flipped ? [[dict get $box $corner] yMax] : [[dict get $box $corner] yMin]}]
    lappend residues [format "%s %.0f nm%s" [string toupper $corner] \
        [expr {1000 * [microns [expr {$bank_edge % [[$tech findLayer M4] getPitchY]}]]}] [expr {$flipped ? " (flipped)" : ""}]]
}
result [expr {$off_track == 0}] bank_m4_grid \
    "$off_track of $bank_pins bank pins off the M4 tracks, edges off the $m4_pitch um pitch: [join $residues {, }]"

# SPINE
# The north pins need pin_tracks tracks each on M5 and on M7, over a zone that ends on a whole slot of
# both layers, and a halo to each bank for pin access.
set spine_west [tcl::mathfunc::max [edge nw xMax] [edge sw xMax]]
set spine_east [tcl::mathfunc::min [edge ne xMin] [edge se xMin]]
set spine_width [expr {$spine_east - $spine_west}]
set north_pin_count 0
foreach bterm [$block getBTerms] {
    if {[matches [$bterm getName] $north_ports]} { incr north_pin_count }
}
set pins_per_um [expr {1.0 / ($pin_tracks * $m5_pitch) + 1.0 / ($pin_tracks * $m7_pitch)}]
set zone_step [expr {$pin_tracks * $m7_pitch}]
while {![on_step $zone_step [expr {$pin_tracks * $m5_pitch}]]} {
    set zone_step [expr {$zone_step + $pin_tracks * $m7_pitch}]
}
set spine_bound [expr {[snap_up [expr {$north_pin_count / $pins_per_um}] $zone_step] + 2 * $bank_halo}]
result [expr {$spine_width >= $spine_bound - 1e-3 && $spine_width < $spine_bound + $zone_step - 1e-3}] spine \
    [format "%.3f um between the bank columns, narrowest for %d north pins %.3f um" \
    $spine_width $north_pin_count $spine_bound]

# CHANNELS
set channel_west [expr {[edge nw yMin] - [edge sw yMax]}]
set channel_east [expr {[edge ne yMin] - [edge se yMax]}]
result [expr {$channel_west <= $channel_limit && $channel_east <= $channel_limit}] channel \
    [format "west %.3f um, east %.3f um, at most %.1f" $channel_west $channel_east $channel_limit]

# Nothing is placed in a channel, which carries only wires and straps.
set in_channel [dict create]
foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    foreach {north south} {nw sw ne se} {
        set x0 [[dict get $box $north] xMin]
        set x1 [[dict get $box $north] xMax]
        set y0 [[dict get $box $south] yMax]
        set y1 [[dict get $box $north] yMin]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            dict incr in_channel [[$inst getMaster] getType]
        }
    }
}
set channel_cells [tcl::mathop::+ 0 {*}[dict values $in_channel]]
result [expr {$channel_cells == 0}] channel_cells "$channel_cells instances in the channels, by class: $in_channel"

# OUTLINE
set insets [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
    [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
set inset_ok [expr {[llength [lmap inset $insets {expr {abs($inset - $core_inset) > 1e-6 ? $inset : [continue]}}]] == 0 \
    && [on_step $core_inset $row_height] \
    && [on_step [expr {$core_inset / ($m4_pitch / 2)}] 1] && int(round($core_inset / ($m4_pitch / 2))) % 2 == 1}]
result $inset_ok core_inset "$insets um, $core_inset um in whole rows and an odd number of half M4 pitches"

# The slicing tree gives the die: both bank columns and the narrowest spine across, and two banks
# with the largest channel that stays within the limit on the row and M4 grids, all inside the margin.
set width [microns [$die dx]]
set height [microns [$die dy]]
set width_expected [expr {[snap_up [expr {2 * $bank_width + $spine_bound}] $site_width] + 2 * $core_inset}]
set height_most [expr {2 * $bank_height + $channel_limit + 2 * $core_inset}]
set height_least [expr {$height_most - $row_height - $m4_pitch}]
set outline_ok [expr {abs($width - $width_expected) < 1e-3 && $height > $height_least && $height <= $height_most + 1e-3 \
    && [on_step $width $site_width] && [on_step $height $row_height]}]
result $outline_ok outline [format "%.3f x %.3f um, expected %.3f x %.3f to %.3f on the site and row grid" \
    $width $height $width_expected $height_least $height_most]
set aspect [expr {$height / $width}]
set aspect_least [expr {$height_least / $width_expected}]
set aspect_most [expr {$height_most / $width_expected}]
result [expr {$aspect > $aspect_least && $aspect <= $aspect_most + 1e-6}] aspect \
    [format "%.4f (height over width), expected %.4f to %.4f" $aspect $aspect_least $aspect_most]

# Banks stand at the core edges, the north ones short of the top by the M4 snap at most.
set gaps [list \
    [expr {[edge nw xMin] - [microns [$core xMin]]}] [expr {[edge sw xMin] - [microns [$core xMin]]}] \
    [expr {[microns [$core xMax]] - [edge ne xMax]}] [expr {[microns [$core xMax]] - [edge se xMax]}] \
    [expr {[edge sw yMin] - [microns [$core yMin]]}] [expr {[edge se yMin] - [microns [$core yMin]]}]]
set top_gaps [list [expr {[microns [$core yMax]] - [edge nw yMax]}] [expr {[microns [$core yMax]] - [edge ne yMax]}]]
set edges_ok [expr {[tcl::mathfunc::max {*}$gaps] < $site_width && [tcl::mathfunc::min {*}$gaps] >= 0 \
    && [tcl::mathfunc::max {*}$top_gaps] < $m4_pitch && [tcl::mathfunc::min {*}$top_gaps] >= 0}]
result $edges_ok bank_core_edges [format "west, east and south gaps up to %.3f um, north %.3f um" \
    [tcl::mathfunc::max {*}$gaps] [tcl::mathfunc::max {*}$top_gaps]]

# UTILIZATION
# Fill and decap cells are left out, as in the flow's own cell list.
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_master [$inst getMaster]
    if {[$cell_master isBlock] || [$cell_master getType] eq "CORE_SPACER" || [string match DECAP* [$cell_master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$cell_master getWidth]] * [microns [$cell_master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_share [expr {$cell_area / ($core_area - $bank_area)}]
result [expr {$free_share <= $place_density}] utilization [format \
    "%.1f%% (cells, taps and banks over the core), cells %.1f%% of the %.0f um2 outside the banks, at most %.0f%%" \
    [expr {100 * ($cell_area + $bank_area) / $core_area}] [expr {100 * $free_share}] [expr {$core_area - $bank_area}] \
    [expr {100 * $place_density}]]

# KEEP-OUTS
set halo [expr {round($bank_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    dict for {corner bank_box} $box {
        if {[$cell xMax] > [$bank_box xMin] - $halo && [$cell xMin] < [$bank_box xMax] + $halo \
            && [$cell yMax] > [$bank_box yMin] - $halo && [$cell yMin] < [$bank_box yMax] + $halo} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] keep_out "$intruders cells within $bank_halo um of a bank"

# PINS
# Quad ports and clk on the north edge, the rest on the south edge, all over the pin zone between
# the halos, on vertical tracks of M5 or M7 with pin_tracks tracks between pins of a layer.
set zone_west [expr {$spine_west + $bank_halo}]
set zone_east [expr {$spine_east - $bank_halo}]
set pin_layers {M5 M7}
set tracks [dict create]
foreach layer $pin_layers {
    foreach x [[$block findTrackGrid [$tech findLayer $layer]] getGridX] {
        dict set tracks $layer $x 1
    }
}
set wrong {north {} south {}}
set counts {north 0 south 0}
set centres [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set north [matches $name $north_ports]
    set south [matches $name $south_ports]
    set side [expr {$north ? "north" : "south"}]
    dict incr counts $side
    if {$north == $south} {
        dict lappend wrong $side "$name is in [expr {$north ? "both" : "neither"} ] port list"
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        dict lappend wrong $side "$name has [llength $boxes] shapes"
        continue
    }
    set pin [lindex $boxes 0]
    set layer [[$pin getTechLayer] getName]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$north ? [$pin yMax] != [$die yMax] : [$pin yMin] != [$die yMin]} {
        dict lappend wrong $side "$name off the $side edge"
    } elseif {[microns [$pin xMin]] < $zone_west || [microns [$pin xMax]] > $zone_east} {
        dict lappend wrong $side [format "%s at %.3f um, outside the pin zone" $name [microns $centre]]
    } elseif {$layer ni $pin_layers} {
        dict lappend wrong $side "$name on $layer"
    } elseif {![dict exists $tracks $layer $centre]} {
        dict lappend wrong $side "$name off the $layer tracks"
    } else {
        dict lappend centres "$side $layer" $centre
    }
}
dict for {key positions} $centres {
    lassign $key side layer
    set positions [lsort -integer $positions]
    set spacing [expr {$pin_tracks * [[$tech findLayer $layer] getPitchX]}]
    foreach left [lrange $positions 0 end-1] right [lrange $positions 1 end] {
        if {$right - $left < $spacing} {
            dict lappend wrong $side [format "%s pins %.3f um apart at %.3f um" $layer [microns [expr {$right - $left}]] \
                [microns $left]]
        }
    }
}
foreach side {north south} ports [list $north_ports $south_ports] {
    foreach line [lrange [dict get $wrong $side] 0 9] {
        puts "     $line"
    }
    result [expr {[llength [dict get $wrong $side]] == 0}] ${side}_pins [format \
        "%d pins (%s), %d misplaced, zone %.3f to %.3f um on %s" [dict get $counts $side] [join $ports {, }] \
        [llength [dict get $wrong $side]] $zone_west $zone_east [join $pin_layers { and }]]
}

# PIN ZONE
# Straps and their vias end at the core edge, so the outer half of the margin over the pin zone
# stays free for pin access.
set nearest_north $core_inset
set nearest_south $core_inset
set in_zone 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[microns [$shape xMax]] <= $zone_west || [microns [$shape xMin]] >= $zone_east} continue
            set to_north [microns [expr {[$die yMax] - [$shape yMax]}]]
            set to_south [microns [expr {[$shape yMin] - [$die yMin]}]]
            set nearest_north [expr {min($nearest_north, $to_north)}]
            set nearest_south [expr {min($nearest_south, $to_south)}]
            if {min($to_north, $to_south) < $core_inset / 2} { incr in_zone }
        }
    }
}
result [expr {$in_zone == 0}] pin_zone_straps [format \
    "%d supply shapes within %.2f um of an edge over the pin zone, nearest %.3f um north and %.3f um south" \
    $in_zone [expr {$core_inset / 2}] $nearest_north $nearest_south]

# ROUTING LAYERS
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $supply_layers} { lappend supply_layers $layer }
        }
    }
}
set top_supply [tcl::mathfunc::max 0 {*}[lmap layer $supply_layers {[$tech findLayer $layer] getRoutingLevel}]]
result [expr {$max_routing_layer eq "M7" && $top_supply == [[$tech findLayer M9] getRoutingLevel] \
    && "M8" in $supply_layers}] routing_layers \
    "signals $min_routing_layer to $max_routing_layer, supply shapes on [lsort $supply_layers]"

# SPINE HALVES
# The decoder and crossbar belong north of the die's middle, the normalizers and output buffer south
# of it. The sequencer serves all four banks and is left where the placer puts it. Only cells that
# keep their module's name (mostly registers) are counted.
set spine_groups {
    u_decoder north u_crossbar north
    u_normalizer_even south u_normalizer_odd south u_output south
}
set heights [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(u_[a-z_]+)\.} [$inst getName] -> group] || ![dict exists $spine_groups $group]} continue
    set cell [$inst getBBox]
    dict lappend heights $group [microns [expr {([$cell yMin] + [$cell yMax]) / 2}]]
}
set halves_ok 1
set found {}
dict for {group half} $spine_groups {
    if {![dict exists $heights $group]} {
        set halves_ok 0
        lappend found "$group none"
        continue
    }
    set mean_y [expr {[tcl::mathop::+ {*}[dict get $heights $group]] / [llength [dict get $heights $group]]}]
    if {($mean_y > $middle_y) != ($half eq "north")} { set halves_ok 0 }
    lappend found [format "%s %.1f" $group $mean_y]
}
result $halves_ok spine_halves [format "mean y in um against the middle %.1f: %s" $middle_y [join $found {, }]]

if {$failures} {
    puts "check_floorplan_top: $failures failed"
    exit 1
}
puts "check_floorplan_top: all passed"
