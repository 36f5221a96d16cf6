# KIT LOCATION
set kit_dir $::env(PLATFORM_DIR)
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

# VT FLAVOURS
set kit_vt_tag [dict create LVT L RVT R SLVT SL]

proc kit_cell {name vt} {
    return ${name}_ASAP7_75t_[dict get $::kit_vt_tag $vt]
}

proc kit_lefs {vts} {
    set files {}
    foreach vt $vts {
        lappend files $::kit_dir/lef/asap7sc7p5t_28_[dict get $::kit_vt_tag $vt]_1x_220121a.lef
    }
    return $files
}

# Corner is SS, TT or FF.
proc kit_liberty {corner vts} {
    set files {}
    foreach vt $vts {
        foreach family {AO OA SIMPLE} {
            lappend files $::kit_lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $::kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc kit_seq_liberty {corner vt} {
    return $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# MACROS
proc macro_lefs {names} {
    return [lmap name $names { string cat $::kit_dir/lef/$name.lef }]
}

# The macros have one typical view, which every corner uses.
proc macro_liberty {names} {
    return [lmap name $names { string cat $::kit_lib_dir/$name.lib }]
}

# CELLS KEPT FROM MAPPING AND REPAIR
# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap could not reach them.
set kit_dont_use_repair {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDFL*
}
set kit_dont_use_synth [concat $kit_dont_use_repair SDF* ICG*]
# The delay cells fall under *xp*, and hold repair alone may use them.
set kit_hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# ROW GRID
set kit_row_height 0.27
set kit_site_width 0.054

# ROUTER MARKERS
# The number of markers in a detailed_route -output_drc report; a missing report counts none,
# because the router writes none when it leaves no marker.
proc router_marker_count {path} {
  if {![file exists $path]} { return 0 }
  set drc [open $path]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
  close $drc
  return $markers
}

# LIBERTY OF A LEVEL AT ONE CORNER
# The kit's cells in the level's flavours, the macros, and the bank's timing view where the level
# reads one (BANK_TIMING_DIR, at the top).
proc level_liberty {corner} {
  set libs [concat [kit_liberty $corner $::repair_vts] [macro_liberty $::macros]]
  if {[info exists ::env(BANK_TIMING_DIR)]} {
    lappend libs $::env(BANK_TIMING_DIR)/rop_bank_$corner.lib
  }
  return $libs
}
