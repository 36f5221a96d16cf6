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
foreach old [glob -nocomplain $out/route_drc.rpt-*.rpt] { file delete $old }
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $droute_end_iter -verbose 1
set markers [router_marker_count $out/route_drc.rpt]
puts $report [format "%-24s %10d" "router violations" $markers]
close $report

# The layout goes on to fill, GDS and sign-off with any markers left, and sign-off's routing and
# drc checks report them.
write_db $out/route.odb

# MARKERS BY PASS
# Regions, first match counts: the north pin band, the south pins, two microns either side of each
# bank's port edge, the rest of the spine, the banks, and the channels between them.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set spine_west [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMax}]]
set spine_east [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMin}]]
set top_edge [expr {[$die yMax] / $dbu}]
set regions [list [format "pin_band:%.2f,%.2f,%.2f,%.2f" [expr {$spine_west / $dbu}] [expr {$top_edge - $pin_band_height}] \
  [expr {$spine_east / $dbu}] $top_edge] [format "south_pins:%.2f,0,%.2f,%.2f" [expr {$spine_west / $dbu}] \
  [expr {$spine_east / $dbu}] $pin_band_height]]
foreach inst $banks {
  set box [$inst getBBox]
  set edge [expr {[$box xMax] == $spine_west ? [$box xMax] : [$box xMin]}]
  lappend regions [format "edge_%s:%.2f,%.2f,%.2f,%.2f" [string map {u_bank_ {}} [$inst getName]] \
    [expr {$edge / $dbu - 2}] [expr {[$box yMin] / $dbu}] [expr {$edge / $dbu + 2}] [expr {[$box yMax] / $dbu}]]
}
lappend regions [format "spine:%.2f,0,%.2f,%.2f" [expr {$spine_west / $dbu}] [expr {$spine_east / $dbu}] $top_edge]
foreach inst $banks {
  set box [$inst getBBox]
  lappend regions [format "bank_%s:%.2f,%.2f,%.2f,%.2f" [string map {u_bank_ {}} [$inst getName]] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
exec python3 flow/common/marker_report.py {*}[glob $out/route_drc.rpt-*.rpt] --regions [join $regions] \
  --out $out/route_markers.txt >@ stdout

