source flow/common/platform.tcl
set view_dir $::env(VIEW_DIR)
read_db $::env(BANK_ODB)

# TIMING MODEL WITH THE BANK'S TREE
# The bank's clock tree is built, so the clock is propagated and its latency enters every arc, as
# it will in the routed bank's own views. One corner a session.
set corner $::env(VIEW)
set macros {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] isBlock]} { lappend macros $master }
}
foreach lib [concat [kit_liberty $corner {LVT RVT SLVT}] [macro_liberty $macros]] {
  read_liberty $lib
}
read_sdc flow/top/bank_view.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name rop_bank_$corner -cell_name rop_bank $view_dir/rop_bank_$corner.lib

# The routed bank's views limit every input's slew, so an early top repairs to the same limit. A
# top built on these views without it met 261 nets over the limit once its final views were read
# (run T7).
source flow/common/view_slew.tcl
limit_input_slew $view_dir/rop_bank_$corner.lib 150
