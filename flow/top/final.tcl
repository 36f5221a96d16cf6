source flow/common/platform.tcl
source flow/common/corners.tcl
source $::env(LEVEL_SETTINGS)
source flow/top/settings_after_place.tcl
source flow/top/scan_common.tcl
set out $::env(BUILD_DIR)
set views $::env(BANK_TIMING_DIR)
set_thread_count $threads

read_db $out/eco.odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [kit_liberty $corner $repair_vts] [list $views/rop_bank_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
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
global_connect
check_placement -verbose

# CHECKPOINT
# The database and DEF are written ahead of extraction, which drops the router's patches.
release_port_names [ord::get_db_block]
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
# The budgets' reference register is picked on the extracted routes, as in sign-off.
read_sdc $sdc_func

# REPORTS
set report [open $out/final.rpt w]
puts $report "extracted, bank timing from $views"
corner_summary $report $corners
puts $report [format "%-24s %10.1f %%" "utilization" [cell_list $out/final_cells.txt]]
close $report
exec python3 flow/common/cell_report.py --list $out/final_cells.txt >> $out/final.rpt

sta::redirect_string_begin
report_clock_skew
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set paths [open $out/final_timing.rpt w]
puts $paths [sta::redirect_string_end]
close $paths

# GDS
# The bank's own GDS is merged when its final stage has written one. Without it the bank cell stays
# empty in the stream, and the report says so. The bank LEF is given by absolute path, because
# KLayout reads a relative LEF path from the DEF's folder and passes over a missing file, which
# leaves the banks out of the picture.
set bank_lef [file normalize $::env(BANK_VIEW_DIR)/rop_bank.lef]
set lefs [concat $kit_tech_lef [kit_lefs $repair_vts] [list $bank_lef]]
set gds_files [lmap vt $repair_vts { string cat $kit_dir/gds/asap7sc7p5t_28_[dict get $kit_vt_tag $vt]_220121a.gds }]
set allow_empty $gds_allow_empty
if {[file exists $bank_gds]} {
  lappend gds_files $bank_gds
  set bank_source "bank layout from $bank_gds"
} else {
  set allow_empty "$allow_empty|rop_bank"
  set bank_source "bank cell empty: $bank_gds not written yet"
}
set report [open $out/final.rpt a]
puts $report $bank_source
close $report
exec klayout -zz -r flow/common/stream_gds.py -rd def_file=$out/final.def \
  -rd lef_files=$lefs -rd gds_files=$gds_files -rd tech_file=$kit_dir/KLayout/asap7.lyt -rd top=$design \
  -rd allow_empty=$allow_empty -rd out_file=$out/final.gds >@ stdout 2>@ stderr

# PICTURE
exec klayout -zz -r flow/common/layout_image.py -rd def_file=$out/final.def \
  -rd lef_files=$lefs -rd image=$out/final.png -rd width=800 -rd height=1060
exec klayout -zz -r flow/common/gds_image.py -rd gds_file=$out/final.gds -rd labels=rop_bank \
  -rd image=$out/final_gds.png -rd width=1200 -rd height=1452

# The band under the north pins, fill and taps left out
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set north_x {}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pattern $north_ports {
    if {[string match $pattern [$bterm getName]]} { lappend north_x [[[lindex [$bterm getBPins] 0] getBBox] xMin] }
  }
}
set window [list [expr {[tcl::mathfunc::min {*}$north_x] / double($dbu) - 2}] \
  [expr {[$die yMax] / double($dbu) - 28}] [expr {[tcl::mathfunc::max {*}$north_x] / double($dbu) + 2}] \
  [expr {[$die yMax] / double($dbu)}]]
exec klayout -zz -r flow/common/zone_image.py -rd def_file=$out/final.def -rd lef_files=$lefs \
  -rd image=$out/pin_zone.png -rd window=$window -rd width=1400 -rd height=600 \
  -rd hide=[list FILLER TAPCELL DECAP] >@ stdout 2>@ stderr
