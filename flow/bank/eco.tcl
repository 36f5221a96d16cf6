source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/eco_common.tcl
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set_thread_count $threads

# FLAVOUR SWAP ON THE ROUTED LAYOUT
# The route stage's repair works on the global routes, whose estimate reads some paths better than
# the extraction: run R9 repaired to +2.7 ps there and read -5.2 ps once extracted. The routed
# layout is extracted in a session of its own (flow/common/extract_routes.tcl), and the cells on the
# paths under the margin go one flavour faster in place, so nothing is placed or routed again.
read_db $build/route.odb
read_corner_liberty $corners $repair_vts $macros
set ::clock_tree_built 1
read_sdc $sdc_func
set_dont_use $kit_dont_use_repair
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $build/eco_routed.spef
}
read_sdc $sdc_func
set report [open $build/eco.rpt w]
puts $report "routed, extracted"
corner_summary $report $corners
flush $report

source [file dirname [info script]]/../common/flavour_swap.tcl
write_db $build/eco.odb
