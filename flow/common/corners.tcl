# Liberty of the slow and fast corners in one session, and the slack figures of each.
proc read_corner_liberty {corners vts macros} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [kit_liberty $corner $vts] [macro_liberty $macros]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc corner_slack {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_tns {corner side} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# One line a corner: setup and hold WNS and TNS in ps.
proc corner_summary {channel corners} {
    foreach corner $corners {
        puts $channel [format "%-24s %10.1f ps   TNS %10.1f ps" "setup WNS ($corner)" \
            [corner_slack $corner max] [corner_tns $corner max]]
        puts $channel [format "%-24s %10.1f ps   TNS %10.1f ps" "hold WNS ($corner)" \
            [corner_slack $corner min] [corner_tns $corner min]]
    }
}

# Cell counts by master, for cell_report.py, and the utilization of the core. Fill and decap are
# left out of both.
proc cell_list {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set masters [dict create]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr masters [$master getName]
    }
    set file [open $path w]
    dict for {name count} $masters {
        set master [[ord::get_db] findMaster $name]
        puts $file "$name $count [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]"
    }
    close $file
    set core [$block getCoreArea]
    return [expr {100.0 * $used / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
}

# Hold repair with the kit's delay cells, which setup and design repair keep out of.
proc repair_hold {args} {
    unset_dont_use $::kit_hold_cells
    repair_timing -hold {*}$args
    set_dont_use $::kit_hold_cells
}
