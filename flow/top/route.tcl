source flow/common/platform.tcl
source $::env(LEVEL_SETTINGS)
source flow/top/settings_after_place.tcl
set out $::env(BUILD_DIR)
set_thread_count $route_threads

read_db $out/groute.odb
set report [open $out/route.rpt w]

# DETAILED ROUTE
# Left to its own end, the router held at 42 markers from the seventh pass on, at eight minutes a
# pass (run T3), so it stops after droute_end_iter passes, and any markers left go to sign-off's
# routing and drc checks.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set drc [open $out/route_drc.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
  close $drc
}
puts $report [format "%-24s %10d" "router violations" $markers]
close $report

# The layout goes on to fill, GDS and sign-off with any markers left, and sign-off's routing and
# drc checks report them.
write_db $out/route.odb
