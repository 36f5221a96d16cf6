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

# INPUT SLEW LIMIT
# The model's setup and hold constraints are scalars, taken at an ideal input slew, so a slow edge at
# a bank pin costs delay inside the bank that the top does not see. At the top of run T3, 587 of the
# 1,104 bank input pins saw over 150 ps at SS, up to 628 ps, and flat timing read u_bank_ne's chain
# input 115 ps worse than the model. Every input pin carries a slew limit, which the top's repair
# and sign-off's electrical check both read.
set view_input_slew 150                 ;# ps, at every corner
set path $views/${design}_$view.lib
set lib [open $path]
set text [read $lib]
close $lib
set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $view_input_slew;" text]
if {$count == 0} {
  error "no input pin found in $path"
}
set lib [open $path w]
puts -nonewline $lib $text
close $lib
puts "input slew limit $view_input_slew ps on $count input pins"
