source flow/common/platform.tcl
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set views $::env(VIEW_DIR)
set bank_views $::env(BANK_VIEW_DIR)
set view $::env(VIEW)

read_db $build/final.odb

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# TIMING MODEL
# One corner a session, so that each view keeps its own clock-to-output. The banks are timed by
# the bank's model of the same corner.
if {$view ni {SS TT FF}} {
  error "unknown view $view"
}
foreach lib [concat [kit_liberty $view $repair_vts] [list $bank_views/rop_bank_$view.lib]] {
  read_liberty $lib
}
read_sdc flow/top/views.sdc
read_spef $build/final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
source [file dirname [info script]]/../common/view_slew.tcl
limit_input_slew $views/${design}_$view.lib 150
