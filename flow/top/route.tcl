source flow/common/platform.tcl
source flow/common/corners.tcl
source $::env(LEVEL_SETTINGS)
source flow/top/settings_after_place.tcl
set out $::env(BUILD_DIR)
set views $::env(BANK_TIMING_DIR)
set_thread_count $route_threads

read_db $out/cts.odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [kit_liberty $corner $repair_vts] [list $views/rop_bank_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $kit_dont_use_repair
set block [ord::get_db_block]
set report [open $out/route.rpt w]

# GLOBAL ROUTE
# Supplies stay on M8 and M9 as the grid made them. The router stops with an error if overflow is
# left after its congestion passes, and the report names the crowded region.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose} message]} {
  puts $report "global route failed: $message"
  close $report
  error "global route left overflow, see $out/congestion.rpt"
}
estimate_parasitics -global_routing
puts $report "global route"
corner_summary $report $corners
flush $report

# Timing was repaired on the tree stage's estimates. Repair on the global routes is not run here,
# which keeps the route stage to the router's own time.

# ANTENNAS
# The kit's technology LEF has no antenna rules, so there is nothing to repair.
puts $report "antenna repair skipped: no antenna rules in the technology LEF"

# DETAILED ROUTE
write_db $out/groute.odb
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set drc [open $out/route_drc.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
  close $drc
}
puts $report [format "%-24s %10d" "router violations" $markers]
close $report

write_db $out/route.odb
if {$markers > 0} {
  error "detailed route left $markers violations, see $out/route_drc.rpt"
}
