source flow/common/platform.tcl
source flow/common/corners.tcl
source $::env(LEVEL_SETTINGS)
source flow/top/settings_after_place.tcl
source flow/top/scan_common.tcl
source flow/common/eco_common.tcl
set out $::env(BUILD_DIR)
set views $::env(BANK_TIMING_DIR)
set_thread_count $threads

# THRESHOLD-VOLTAGE SWAP ON THE ROUTED LAYOUT
# It starts from the routed layout after eco_route.tcl, which buffers the few nets that the swap
# cannot mend.
# Global-route estimates read 79 ps better at SS than the extracted routes (run T3), and no stage
# repaired after routing. This stage extracts the routed layout and lets setup repair change only
# threshold flavours: the kit's LVT, RVT and SLVT cells differ in their implant layers alone, so
# every pin and wire stays where it is and nothing is routed again. A repair that added or moved
# cells stopped in detailed routing with unvisited pins on a T3 trial, since its incremental route
# took the whole design again.
read_db $out/route_fix.odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [kit_liberty $corner $repair_vts] [list $views/rop_bank_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use_repair
set block [ord::get_db_block]
set db [ord::get_db]

# The routes' parasitics come from flow/common/extract_routes.tcl, run in a session of its own, because
# extraction drops the router's patch wires from the database that this stage writes.
foreach corner $corners {
  read_spef -corner $corner $out/eco_routed.spef
}
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as
# it is read, so it is read again on the extracted routes. Read before them, it picked another
# register and the final stage read hold 7.3 ps worse at the quad inputs than sign-off (run T5).
read_sdc $sdc_func
set report [open $out/eco.rpt w]
puts $report "routed, extracted"
corner_summary $report $corners
flush $report

source flow/common/flavour_swap.tcl
sta::redirect_string_begin
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
set paths [open $out/eco_timing.rpt w]
puts $paths [sta::redirect_string_end]
close $paths

write_db $out/eco.odb
