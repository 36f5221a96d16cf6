source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../common/scan_swap.tcl
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set_thread_count $threads

read_db $build/pdn.odb
foreach lib [concat [kit_liberty SS $repair_vts] [macro_liberty $macros]] {
    read_liberty $lib
}

# SCAN FLOPS
set swapped [scan_swap $test_enable $scan_exclude]
puts "scan flops: $swapped"
global_connect

# CONSTRAINTS AND PARASITICS
read_sdc $sdc_func
source $kit_dir/setRC.tcl
source flow/bank/rc_fit.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $kit_dont_use_repair

# Scan inputs wait for the stitcher, so they are the only endpoints allowed to lack a constraint.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $build/place_setup.txt
set setup_file [open $build/place_setup.txt]
set unconstrained [lsearch -all -inline -regexp -not [lsearch -all -inline -regexp [split [read $setup_file] "\n"] \
    {^\s+\S}] {/SI$}]
close $setup_file
if {[llength $unconstrained]} {
    error "unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# GLOBAL PLACEMENT
# The timing-driven passes buffer nets as they go, and kept 4,281 buffers (15% of the bank's cells,
# run R7). They are undone here, and the repair below buffers only what the placed netlist needs:
# 2,400 cells fewer and better setup after the tree (trial B4).
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $build/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters [dict create]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used [expr {$used + $area}]
    dict incr masters [$master getName]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells [open $build/place_cells.txt w]
dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    puts $cells "$name $count [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]"
}
close $cells
set summary [open $build/place.rpt w]
puts $summary [format "%-24s %10.1f ps" "setup WNS (SS)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-24s %10.1f ps" "setup TNS (SS)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-24s %10.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]
close $summary
exec python3 [file dirname [info script]]/../common/cell_report.py --list --slvt-limit $slvt_limit \
    $build/place_cells.txt >> $build/place.rpt

write_db $build/place.odb

# PICTURE
write_def $build/place.def
set lefs [concat $kit_tech_lef [kit_lefs $repair_vts] [macro_lefs $macros]]
exec klayout -zz -r [file dirname [info script]]/../common/layout_image.py -rd def_file=$build/place.def \
    -rd lef_files=$lefs -rd image=$build/place.png -rd width=800 -rd height=1280
