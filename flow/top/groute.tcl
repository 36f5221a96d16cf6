source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/hold_groups.tcl
source $::env(LEVEL_SETTINGS)
source flow/top/settings_after_place.tcl
source flow/top/scan_common.tcl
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
set report [open $out/groute.rpt w]

# GLOBAL ROUTE
# Supplies stay on M8 and M9 as the grid made them. The router stops with an error if overflow is
# left after its congestion passes, and the report names the crowded region.
# Larger adjustments on M2 and M3 (0.4 and 0.3, 0.15 above M4) left overflow under the quad pins
# after 19 extra iterations, where 25% on every layer cleared it in five.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose} message]} {
  puts $report "global route failed: $message"
  close $report
  error "global route left overflow, see $out/congestion.rpt"
}
estimate_parasitics -global_routing
puts $report "global route"
corner_summary $report $corners
hold_groups $report $corners $hold_margin
flush $report

# REPAIR ON THE GLOBAL ROUTES
# The routes read up to 50 ps slower than the tree stage's estimates, so setup and hold are
# repaired again, and the changed nets rerouted.
# The scan enable and test mode are released for the slew repair, as in the tree stage: the clock
# gates' copies join the scan enable after its tree was built, and reached 0.43 ns of slew (run T3).
# The setup margin covers part of the loss from these estimates to the extracted routes.
# Long nets into the banks get a repeater first (buffer_long_block_inputs in scan_common.tcl).
global_route -start_incremental
# insert_buffer legalizes each new cell with the detailed placer's grid, which stops with a
# floating-point fault in this session until the placer has run once; the cells are legal already.
detailed_placement
set long_inputs [buffer_long_block_inputs $block $long_input_buffer $long_input_reach]
puts $report "repeaters on long nets into the banks: [llength $long_inputs]"
foreach entry $long_inputs { puts $report "  $entry um" }
flush $report
foreach port [list $test_enable test_mode] {
  catch {unset_case_analysis [get_ports $port]}
}
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
read_sdc $sdc_func
# No buffer is removed: in run S4 the setup repair took out the repeaters on the two 186 um scan
# inputs of the north banks, and u_bank_ne/scan_in[2] then read 283.8 ps once extracted against the
# bank's 150 ps input limit, which route_fix had to mend on the routed layout.
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100 -skip_buffer_removal
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set bare_inputs [buffer_bare_inputs $block $port_buffer]
detailed_placement
check_placement -verbose
# The incremental reroute runs few congestion passes. Where it leaves overflow, the whole design is
# routed again with the full passes (run T7).
if {[catch {global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt} message]} {
  puts $report "incremental reroute left overflow ($message), routed again in full"
  flush $report
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $out/congestion_repair.rpt -verbose} message]} {
    puts $report "global route after repair failed: $message"
    close $report
    error "global route after repair left overflow, see $out/congestion_repair.rpt"
  }
}
estimate_parasitics -global_routing
puts $report "after repair"
corner_summary $report $corners
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
puts $report "pins over the slew limit on the estimate (SS and FF, no margin): [regexp -all -line {\(VIOLATED\)\s*$} $slew_text]"
puts $report "bare input ports buffered: [llength $bare_inputs] $bare_inputs"
cell_classes $report
flush $report

# ANTENNAS
# The kit's technology LEF has no antenna rules, so there is nothing to repair.
puts $report "antenna repair skipped: no antenna rules in the technology LEF"

close $report
release_port_names [ord::get_db_block]
write_db $out/groute.odb
