source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../common/corners.tcl
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set_thread_count $threads

read_db $build/cts.odb
read_corner_liberty $corners $repair_vts $macros
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_dir/setRC.tcl
source flow/bank/rc_fit.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $kit_dont_use_repair
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set report [open $build/route.rpt w]

# GLOBAL ROUTE
# The router stops with an error if any overflow is left after its congestion passes.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
puts $report "global route"
corner_summary $report $corners

# REPAIR ON GLOBAL ROUTES
# With the layer RC fitted to the extraction (flow/bank/rc_fit.tcl), the 20 worst setup endpoints
# read from 10 ps worse to 21 ps better on the global routes than extracted (run R8), so setup is
# repaired to a margin of 10 ps. The scan enable and test mode are released for the slew repair,
# since a net under case analysis shows no slew, and the scan enable reached 0.325 ns at two clock
# gates against 0.32 (run R8's sign-off). The SDC is read again after it.
set route_setup_margin 10
set route_slew_margin 20
foreach port [list $test_enable test_mode] {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
read_sdc $sdc_func
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts $report "after repair"
corner_summary $report $corners
puts $report [format "%-24s %10d" "cells added by repair" [expr {[llength [$block getInsts]] - $cells_before}]]

# ANTENNAS
# The kit's technology LEF has no antenna rules, so there is nothing to repair.
puts $report "antenna repair skipped: no antenna rules in the technology LEF"

# DETAILED ROUTE
flush $report
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -droute_end_iter 64 -verbose 1
set markers [router_marker_count $build/route_drc.rpt]
puts $report [format "%-24s %10d" "router violations" $markers]
close $report

write_db $build/route.odb
if {$markers > 0} {
    error "detailed route left $markers violations, see $build/route_drc.rpt"
}
