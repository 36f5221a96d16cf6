source flow/common/platform.tcl
source $::env(LEVEL_SETTINGS)
source flow/top/settings_after_place.tcl
set out $::env(BUILD_DIR)
set_thread_count $route_threads

read_db $out/groute.odb
set report [open $out/route.rpt w]

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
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
