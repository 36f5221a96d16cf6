source flow/common/platform.tcl
source flow/common/scan_swap.tcl
source flow/top/scan_common.tcl
source $::env(LEVEL_SETTINGS)
set out $::env(BUILD_DIR)
set_thread_count $threads

read_db $out/pdn.odb
foreach lib [concat [kit_liberty SS $repair_vts] [list $::env(BANK_VIEW_DIR)/rop_bank_SS.lib]] {
  read_liberty $lib
}
read_sdc $sdc_func
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $kit_dont_use_repair

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
set scan_flop_count [scan_swap $test_enable $scan_exclude]
puts "scan flops: $scan_flop_count"
global_connect
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}

# PIN BAND
# The north pins' via stacks come down from M5 and M7 into the rows below them, so a band under the
# pin zone is held to a low density.
set dbu [$block getDbUnitsPerMicron]
set north_x {}
foreach bterm [$block getBTerms] {
  foreach pattern $north_ports {
    if {[string match $pattern [$bterm getName]]} { lappend north_x {*}[lmap box [[lindex [$bterm getBPins] 0] getBoxes] {$box xMin}] }
  }
}
set core [$block getCoreArea]
set band [list [expr {[tcl::mathfunc::min {*}$north_x] / double($dbu)}] \
  [expr {[$core yMax] / double($dbu) - $pin_band_height}] \
  [expr {[tcl::mathfunc::max {*}$north_x] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set blockages_before [$block getBlockages]
create_blockage -region $band -max_density $pin_band_density
puts [format "pin band %.3f %.3f %.3f %.3f at %d%%" {*}$band $pin_band_density]

# GLOBAL PLACEMENT
# The band only steers the global placer. The legalizer would take it for a hard blockage and fail
# the taps and end caps in its rows, so it is removed again.
global_placement -timing_driven -density $place_density
foreach blockage [$block getBlockages] {
  if {$blockage ni $blockages_before} { odb::dbBlockage_destroy $blockage }
}

# SCAN STITCHING
# Eight chains of equal length, each a horizontal band of the spine walked as a snake, from
# scan_in[i] to scan_out[i]. Chains invert at every SDFH, which the shift test allows for.
set chains $scan_chains
set ordered [lsort -command {apply {{a b} {
  set ya [lindex [$a getLocation] 1]
  set yb [lindex [$b getLocation] 1]
  expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}
}}} $scan_flops]
set per_chain [expr {int(ceil([llength $ordered] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set rows [expr {max(1, int(round(sqrt([llength $members] / 40.0))))}]
  set per_row [expr {int(ceil([llength $members] / double($rows)))}]
  set walk {}
  for {set row 0} {$row < $rows} {incr row} {
    set band [lrange $members [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set band [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $band]
    if {$row % 2} { set band [lreverse $band] }
    lappend walk {*}$band
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $walk {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $previous
}
puts "port names released: [release_port_names $block]"
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/place_setup.rpt
set total 0
set slvt 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr total
  set name [$master getName]
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr flavours $flavour
}
puts "cells: $total by flavour $flavours"
puts [format "SLVT share: %.1f%%" [expr {100.0 * ([dict exists $flavours SL] ? [dict get $flavours SL] : 0) / $total}]]

write_db $out/place.odb
write_verilog $out/place.v
write_def $out/place.def
