# Hold endpoints and cells by class, for the tree stages' reports.

# HOLD ENDPOINTS BY GROUP
# Each endpoint below the margin at a corner falls in the first group that fits its worst path:
# port registers (the path starts at an input port), scan hops (it ends on a scan input), macro
# outputs (it starts at a block or memory macro), and the rest.
proc hold_group {path_end} {
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} { return port }
    if {[regexp {/SI$} [get_full_name [get_property $path_end endpoint]]]} { return scan }
    if {[regexp {^(fakeregfile|rop_bank)} [[[$start instance] cell] name]]} { return macro }
    return rest
}

proc hold_groups {channel corners margin} {
    foreach corner $corners {
        set counts [dict create port 0 scan 0 macro 0 rest 0]
        set worst [dict create]
        set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $margin]
        foreach path $paths {
            set group [hold_group $path]
            dict incr counts $group
            set slack [sta::time_sta_ui [$path slack]]
            if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
                dict set worst $group [list $slack [get_full_name [get_property $path endpoint]]]
            }
        }
        puts $channel [format "hold endpoints under %.0f ps (%s): %d" $margin $corner [llength $paths]]
        foreach group {port scan macro rest} {
            set line [format "  %-6s %6d" $group [dict get $counts $group]]
            if {[dict exists $worst $group]} {
                lassign [dict get $worst $group] slack pin
                append line [format "   worst %7.1f ps at %s" $slack $pin]
            }
            puts $channel $line
        }
    }
}

# CELLS BY CLASS
# Classes follow the names that the flow and the repair commands give to the cells they add.
proc cell_classes {channel} {
    set classes [dict create logic 0 flop 0 "clock tree" 0 hold 0 repair 0 "port buffer" 0 tap 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER" \
                || [string match DECAP* $master]} continue
        if {[string match TAPCELL* $master]} {
            set class tap
        } elseif {[regexp {^(DFF|SDF|DLL)} $master]} {
            set class flop
        } elseif {[regexp {^(clkbuf|clkload|clkinv|cts)} $name] || [string match ICG* $master]} {
            set class "clock tree"
        } elseif {[regexp {^hold[0-9]} $name]} {
            set class hold
        } elseif {[regexp {^(input|output)[0-9]} $name] || [regexp {^eco_port} $name]} {
            set class "port buffer"
        } elseif {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|gain|eco_slew|place)[0-9]} $name]} {
            set class repair
        } else {
            set class logic
        }
        dict incr classes $class
    }
    dict for {class count} $classes {
        puts $channel [format "cells, %-20s %8d" $class $count]
    }
}
