source [file dirname [info script]]/../common/platform.tcl
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set views $build/views
set view $::env(VIEW)
set_thread_count $threads

read_db $build/final.odb

# ABSTRACT
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# NETLIST, PARASITICS AND CONSTRAINTS
if {$view eq "netlist"} {
    write_verilog $views/$design.v
    file copy -force $build/final.spef $views/$design.spef
    foreach lib [concat [kit_liberty SS $repair_vts] [macro_liberty $macros]] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc $sdc_func
    write_sdc $views/$design.sdc
    exit
}

# TIMING MODEL
# One corner a session, so that each view keeps its own clock-to-output.
if {$view ni $view_corners} {
    error "unknown view $view"
}
foreach lib [concat [kit_liberty $view $repair_vts] [macro_liberty $macros]] {
    read_liberty $lib
}
read_sdc [file dirname [info script]]/views.sdc
read_spef $build/final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

source [file dirname [info script]]/../common/view_slew.tcl
limit_input_slew $views/${design}_$view.lib 150
