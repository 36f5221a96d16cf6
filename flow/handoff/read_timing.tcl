source flow/common/platform.tcl
source $::env(LEVEL_SETTINGS)

# LIBRARIES
foreach lef [concat $kit_tech_lef [kit_lefs $repair_vts] [macro_lefs $macros] $::env(BLOCK_LEF)] {
  read_lef $lef
}
foreach lib [concat [kit_liberty SS $repair_vts] [macro_liberty $macros] $::env(BLOCK_LIBERTY)] {
  read_liberty $lib
}

# NETLIST
# Each read is bracketed, so that its warnings can be told from those of the kit's Liberty.
puts "TIMING begin netlist"
read_verilog $::env(NETLIST)
link_design $design
puts "TIMING end netlist"
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
puts "TIMING instances [tcl::mathop::+ {*}[dict values $masters]]"
dict for {name count} $masters {
  if {![llength [get_lib_cells -quiet */$name]]} {
    puts "TIMING no_liberty $name [[[ord::get_db] findMaster $name] getType] $count"
  }
}
foreach block $::env(BLOCK_CELLS) {
  puts "TIMING block $block [expr {[dict exists $masters $block] ? [dict get $masters $block] : 0}]"
}

# PARASITICS
puts "TIMING begin spef"
read_spef $::env(SPEF)
puts "TIMING end spef"

# CONSTRAINTS
puts "TIMING begin sdc"
read_sdc $::env(SDC)
puts "TIMING end sdc"
foreach clock [all_clocks] {
  puts "TIMING clock [get_name $clock] [get_property $clock period]"
}

# ANNOTATION
# An input port that drives nothing has no net in the SPEF. It is listed apart and not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "cannot read report_parasitic_annotation"
}
set block [ord::get_db_block]
set listed [lindex [regexp -inline {unannotated drivers\.(.*)Found \d+ partially} $report] 1]
foreach line [split $listed \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  set port [$block findBTerm $driver]
  if {$port ne "NULL" && ([$port getNet] eq "NULL" || [[$port getNet] getITermCount] == 0)} {
    puts "TIMING unloaded_port $driver"
    incr unannotated -1
  } else {
    puts "TIMING unannotated_driver $driver"
  }
}
puts "TIMING unannotated $unannotated $partial"

# SLACK
puts [format "TIMING slack setup %.1f hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "TIMING done"
