source [file dirname [info script]]/../common/platform.tcl
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)

# NETLIST
read_lef $kit_tech_lef
foreach lef [concat [kit_lefs $repair_vts] [macro_lefs $macros]] {
    read_lef $lef
}
foreach lib [concat [kit_liberty SS $repair_vts] [macro_liberty $macros]] {
    read_liberty $lib
}
read_verilog $build/synth.v
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# AREAS
# Every flop is counted as the scan flop that will replace it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# OUTLINE
# The die is snapped to the grid, and the core sits a fixed inset inside it, so the edge rails stay
# whole and every copy of the bank keeps its rows and tracks on the grid.
set tap_master [$db findMaster [kit_cell TAPCELL $flop_vt]]
set tap_area [master_area $tap_master]
set width [expr {sqrt(($growth * $cell_area + $macro_area) / $utilization / $aspect)}]
foreach pass {1 2} {
    set rows [expr {ceil($aspect * $width / $kit_row_height)}]
    set taps [expr {$rows * (2 + ceil($width / $tap_distance))}]
    set core_area [expr {($growth * $cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    set width [expr {sqrt($core_area / $aspect)}]
}
set width [expr {floor(($width + 2 * $core_inset) / $outline_step_x) * $outline_step_x}]
while {1} {
    set core_height [expr {$core_area / ($width - 2 * $core_inset)}]
    set height [expr {ceil(($core_height + 2 * $core_inset) / $outline_step_y) * $outline_step_y}]
    if {abs($height / $width / $aspect - 1.0) <= $aspect_tolerance} break
    set width [expr {$width + $outline_step_x}]
}
set width [format %.3f $width]
set height [format %.3f $height]
set core_box [list $core_inset $core_inset [expr {$width - $core_inset}] [expr {$height - $core_inset}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core_box -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

set report [open $build/floorplan.rpt w]
puts $report [format "%-34s %10.1f um2" "cell area (scan flops)" $cell_area]
puts $report [format "%-34s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-34s %10.1f um2 (%d cells)" "tap area (estimate)" [expr {$taps * $tap_area}] [expr {int($taps)}]]
puts $report [format "%-34s %10.1f um2" "core needed" $core_area]
puts $report [format "%-34s %10s x %s um" "outline" $width $height]
puts $report [format "%-34s %10.1f um2" "core" [expr {($width - 2 * $core_inset) * ($height - 2 * $core_inset)}]]
puts $report [format "%-34s %10.4f" "aspect" [expr {$height / $width}]]

# MACROS
# Lane 0 stands in the inner column, mirrored so its pins face east into the channel. Lane 1 stands in
# the outer column at R0 with its pins to the west. Both face one channel for the memory-side stages.
set columns [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $lane_pattern [$inst getName] -> lane]} {
        error "macro [$inst getName] names no lane"
    }
    dict lappend columns $lane [list [[$inst getMaster] getHeight] [$inst getName] $inst]
}
set macro_width [expr {[[[lindex [dict get $columns 0] 0 2] getMaster] getWidth] / double($dbu)}]
set outer_x [expr {floor(($width - $core_inset - $macro_width) / $macro_step_x) * $macro_step_x}]
set inner_x [expr {floor(($outer_x - $channel_width - $macro_width) / $macro_step_x) * $macro_step_x}]
set placement [dict create 0 [list $inner_x MY] 1 [list $outer_x R0]]
dict for {lane entries} $columns {
    lassign [dict get $placement $lane] x orientation
    set stack [lsort -integer -decreasing -index 0 [lsort -index 1 $entries]]
    set column_height [expr {$macro_gap_y * ([llength $stack] - 1)}]
    foreach entry $stack {
        set column_height [expr {$column_height + [lindex $entry 0] / double($dbu)}]
    }
    set top [expr {($height + $column_height) / 2.0}]
    foreach entry $stack {
        lassign $entry size name inst
        set y [expr {floor(($top - $size / double($dbu)) / $macro_step_y) * $macro_step_y}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set top [expr {$y - $macro_gap_y}]
    }
}
puts $report [format "%-34s %10.3f um" "inner column x" $inner_x]
puts $report [format "%-34s %10.3f um" "outer column x" $outer_x]
puts $report [format "%-34s %10.3f um" "channel" [expr {$outer_x - $inner_x - $macro_width}]]

# TAPS AND KEEP-OUTS
tapcell -distance $tap_distance \
    -tapcell_master [kit_cell TAPCELL $flop_vt] \
    -endcap_master [kit_cell TAPCELL $flop_vt] \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# PINS
# Lane buses are split by bit into lanes. Each half of the west edge holds one lane, with the shared
# ports nearest the middle, where clk sits.
set buses [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)(?:\[([0-9]+)\])?$} [$bterm getName] -> base bit
    dict lappend buses $base [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
}
proc pin_group {base prefixes} {
    foreach prefix $prefixes {
        if {[string match $prefix* $base]} { return [lsearch $prefixes $prefix] }
    }
    return -1
}
set lanes [llength [dict get $buses frag_valid]]
set north {}
set south {}
set lane_pins [dict create]
dict for {base bits} $buses {
    if {$base eq "clk"} continue
    set bits [lsort -integer -index 0 $bits]
    set per_lane [expr {[llength $bits] / $lanes}]
    if {[set group [pin_group $base $pin_lane_groups]] >= 0} {
        foreach entry $bits {
            dict lappend lane_pins [expr {[lindex $entry 0] / $per_lane}] [list $group $base {*}$entry]
        }
    } elseif {[set group [pin_group $base $pin_north_shared]] >= 0} {
        foreach entry $bits { lappend north [list $group $base {*}$entry] }
    } elseif {[set group [pin_group $base $pin_south_shared]] >= 0} {
        foreach entry $bits { lappend south [list $group $base {*}$entry] }
    } else {
        error "port $base belongs to no pin group"
    }
}
proc pin_order {entries} {
    return [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $entries]]]
}
set north [concat [pin_order $north] [pin_order [dict get $lane_pins 0]]]
set south [concat [pin_order $south] [pin_order [dict get $lane_pins [expr {$lanes - 1}]]]]

set track [expr {$pin_pitch / 2.0}]
set track_offset 0.012                    ;# first M4 track
set middle [expr {round(($height / 2.0 - $track_offset) / $track) * $track + $track_offset}]
set count [expr {max([llength $north], [llength $south])}]
set pitch [expr {max($pin_pitch, floor(($middle - $pin_edge_margin) / ($count + 1) / $track) * $track)}]
set pin_size [list $pin_length [expr {$track / 2.0}]]
place_pin -pin_name clk -layer $pin_layer -location [list 0 $middle] -pin_size $pin_size -force_to_die_boundary
foreach side {1 -1} pins [list $north $south] {
    set y $middle
    foreach entry $pins {
        set y [expr {$y + $side * $pitch}]
        place_pin -pin_name [lindex $entry 3] -layer $pin_layer -location [list 0 $y] -pin_size $pin_size \
            -force_to_die_boundary
    }
}
puts $report [format "%-34s %10.3f um" "pin pitch" $pitch]
puts $report [format "%-34s %10d / %d" "pins north / south of clk" [llength $north] [llength $south]]
close $report

write_db $build/floorplan.odb
