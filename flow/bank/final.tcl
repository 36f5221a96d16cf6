source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../common/corners.tcl
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set_thread_count $threads

read_db $build/eco.odb
read_corner_liberty $corners $repair_vts $macros
set ::clock_tree_built 1
read_sdc $sdc_func

# FILL
# Each gap takes a filler of its neighbours' Vt, so every filler kind is given in every flavour.
set fillers {}
foreach name $fill_cells {
    foreach vt $repair_vts {
        lappend fillers [kit_cell [regsub {_ASAP7_75t_.*$} $name {}] $vt]
    }
}
filler_placement $fillers

# global_connect passes over cells held by dont_touch, the useful-skew buffers among them, so the
# hold is released first.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
check_placement -verbose

# CHECKPOINT
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}

# REPORTS
set report [open $build/final.rpt w]
puts $report "extracted"
corner_summary $report $corners
puts $report [format "%-24s %10.1f %%" "utilization" [cell_list $build/final_cells.txt]]
close $report
exec python3 [file dirname [info script]]/../common/cell_report.py --list --slvt-limit $slvt_limit \
    $build/final_cells.txt >> $build/final.rpt

set paths $build/final_timing.rpt
report_clock_skew > $paths
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

# GDS
set lefs [concat $kit_tech_lef [kit_lefs $repair_vts] [macro_lefs $macros]]
set gds_files [lmap vt $repair_vts { string cat $kit_dir/gds/asap7sc7p5t_28_[dict get $kit_vt_tag $vt]_220121a.gds }]
exec klayout -zz -r [file dirname [info script]]/../common/stream_gds.py -rd def_file=$build/final.def \
    -rd lef_files=$lefs -rd gds_files=$gds_files -rd tech_file=$kit_dir/KLayout/asap7.lyt -rd top=$design \
    -rd allow_empty=$gds_allow_empty -rd out_file=$build/final.gds >@ stdout 2>@ stderr

# PICTURE
exec klayout -zz -r [file dirname [info script]]/../common/layout_image.py -rd def_file=$build/final.def \
    -rd lef_files=$lefs -rd image=$build/final.png -rd width=800 -rd height=1280
