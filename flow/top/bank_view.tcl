source flow/common/platform.tcl
set view_dir $::env(VIEW_DIR)
read_db $::env(BANK_ODB)

# ABSTRACT
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rop_bank.lef
  exit
}

# TIMING MODEL
# One corner a session, so each view keeps its own clock-to-output.
set corner $::env(VIEW)
set macros {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] isBlock]} { lappend macros $master }
}
foreach lib [concat [kit_liberty $corner {LVT RVT SLVT}] [macro_liberty $macros]] {
  read_liberty $lib
}
read_sdc flow/top/bank_view.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name rop_bank_$corner -cell_name rop_bank $view_dir/rop_bank_$corner.lib
