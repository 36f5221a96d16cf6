source flow/common/platform.tcl
source $::env(LEVEL_SETTINGS)
source flow/top/settings_after_place.tcl
source flow/top/scan_common.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads

read_db $out/place.odb
foreach lib [concat [kit_liberty SS $repair_vts] [list $::env(BANK_TIMING_DIR)/rop_bank_SS.lib]] {
  read_liberty $lib
}
read_sdc $sdc_func
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $kit_dont_use_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# SPINE SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[llength [lmap pattern $scan_exclude { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name $inst]
}
set total [llength $flops]
set chain_count $scan_chains

# BANK CHAINS
# Top chain i passes bank i/2, its chains 2(i%2) and 2(i%2)+1, as the RTL wires them. The bank's
# own chain lengths come from its scan stage.
set bank_order {u_bank_ne u_bank_se u_bank_nw u_bank_sw}
set bank_lengths {}
set chain_file [open $bank_chain_report]
set in_table 0
while {[gets $chain_file line] >= 0} {
  if {[string match "chain length*" $line]} { set in_table 1; continue }
  if {$line eq ""} break
  if {$in_table} { lappend bank_lengths [lindex $line 1] }
}
close $chain_file
set bank_passes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bank [lindex $bank_order [expr {$chain / 2}]]
  set first [expr {2 * ($chain % 2)}]
  lappend bank_passes [list $bank $first [expr {$first + 1}]]
}

# SEGMENT SIZES
# The bank part of every chain is fixed, so the spine flops are dealt out to even the totals.
set bank_part [lmap pass $bank_passes {
  expr {[lindex $bank_lengths [lindex $pass 1]] + [lindex $bank_lengths [lindex $pass 2]]}
}]
set sizes [lrepeat $chain_count 0]
for {set k 0} {$k < $total} {incr k} {
  set best 0
  for {set chain 1} {$chain < $chain_count} {incr chain} {
    if {[lindex $sizes $chain] + [lindex $bank_part $chain] < [lindex $sizes $best] + [lindex $bank_part $best]} {
      set best $chain
    }
  }
  lset sizes $best [expr {[lindex $sizes $best] + 1}]
}

# REGIONS
# The spine is cut into quadrants by count, north and south, then west and east. Each quadrant
# feeds the bank beside it and is cut again into one strip a chain. A strip is walked in bands, west
# to east and back, toward the middle of the die, where the banks' scan pins are.
proc take {list count} { return [list [lrange $list 0 [expr {$count - 1}]] [lrange $list $count end]] }
set quadrant_of {u_bank_ne {north east} u_bank_se {south east} u_bank_nw {north west} u_bank_sw {south west}}
set by_height [lsort -integer -decreasing -index 1 $flops]
set north_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[lindex [dict get $quadrant_of [lindex $bank_passes $chain 0]] 0] eq "north"} {
    incr north_count [lindex $sizes $chain]
  }
}
lassign [take $by_height $north_count] north south
set walks [lrepeat $chain_count {}]
foreach half {north south} {
  set members [lsort -integer -index 0 [set $half]]
  set west_chains {}
  set east_chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [dict get $quadrant_of [lindex $bank_passes $chain 0]] row side
    if {$row ne $half} continue
    lappend ${side}_chains $chain
  }
  set west_count 0
  foreach chain $west_chains { incr west_count [lindex $sizes $chain] }
  lassign [take $members $west_count] west east
  foreach side {west east} {
    set quadrant [lsort -integer -decreasing -index 1 [set $side]]
    if {$half eq "south"} { set quadrant [lreverse $quadrant] }
    foreach chain [set ${side}_chains] {
      lassign [take $quadrant [lindex $sizes $chain]] strip quadrant
      if {![llength $strip]} continue
      set start [lindex $strip 0 1]
      set span [expr {abs([lindex $strip end 1] - $start) + 1}]
      set bands [expr {max(1, round($span / double($dbu) / $scan_band_height))}]
      set band_height [expr {$span / double($bands)}]
      set walk {}
      for {set band 0} {$band < $bands} {incr band} {
        set row_members {}
        foreach entry $strip {
          if {min($bands - 1, int(abs([lindex $entry 1] - $start) / $band_height)) == $band} { lappend row_members $entry }
        }
        lappend walk {*}[lsort -integer -index 0 [expr {$band % 2 ? "-decreasing" : "-increasing"}] $row_members]
      }
      lset walks $chain $walk
    }
  }
}

# STITCHING
# The placement stage chained the spine alone from scan_in to scan_out. Every SI is taken off
# those nets, and buffers that then drive nothing are removed below. Each bank chain input stays on
# its scan_in port, as the RTL wires it, and the spine segment follows the bank, from the bank's
# scan pins outward to the scan_out port. In functional mode the bank inputs then equal the
# synthesized netlist, and only the scan_out ports are rewired.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_chain"]
    $bterm connect $net
  }
  return $net
}

foreach entry $flops {
  set si [[lindex $entry 3] findITerm SI]
  if {[$si getNet] ne "NULL"} { $si disconnect }
}
set chain 0
foreach walk $walks pass $bank_passes {
  lassign $pass bank_name first last
  set bank [$block findInst $bank_name]
  set bank_in [$bank findITerm "scan_in\[$first\]"]
  if {[$bank_in getNet] ne "NULL"} { $bank_in disconnect }
  $bank_in connect [port_net $block "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} { $scan_out disconnect }
  set bank_out [$bank findITerm "scan_out\[$last\]"]
  set net [$bank_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_out_${chain}_bank"]
    $bank_out connect $net
  }
  foreach entry [lreverse $walk] {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $scan_out connect $net
  incr chain
}
puts "port names released: [release_port_names $block]"

# Buffers and ties left without a load by the old chains
set removed [remove_unloaded_buffers $block]

# REPAIR
# The chain's long hops (pins to the strips, strips to the banks) get buffers here.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set lengths {}
set report [open $out/scan_chains.txt w]
puts $report "chain spine bank total scan_in scan_out banks"
set chain 0
foreach walk $walks pass $bank_passes {
  lassign $pass bank_name first last
  set bank_flops [expr {[lindex $bank_lengths $first] + [lindex $bank_lengths $last]}]
  lappend lengths [expr {[llength $walk] + $bank_flops}]
  puts $report [format "%d %d %d+%d %d scan_in\[%d\] scan_out\[%d\] %s/%d,%d" $chain [llength $walk] \
    [lindex $bank_lengths $first] [lindex $bank_lengths $last] [lindex $lengths end] $chain $chain \
    $bank_name $first $last]
  incr chain
}
puts $report ""
puts $report "chain position flop"
set chain 0
foreach walk $walks pass $bank_passes {
  lassign $pass bank_name first last
  puts $report "$chain 0 $bank_name chain $first ([lindex $bank_lengths $first] flops)"
  puts $report "$chain 1 $bank_name chain $last ([lindex $bank_lengths $last] flops)"
  set position 2
  foreach entry [lreverse $walk] {
    puts $report "$chain $position [string map {\\ {}} [lindex $entry 2]]"
    incr position
  }
  incr chain
}
close $report

set stitched 0
foreach entry $flops {
  if {[[[lindex $entry 3] findITerm SI] getNet] ne "NULL"} { incr stitched }
}
set wire 0.0
foreach walk $walks {
  for {set i 1} {$i < [llength $walk]} {incr i} {
    set a [lindex $walk [expr {$i - 1}]]
    set b [lindex $walk $i]
    set wire [expr {$wire + (abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set summary [open $out/scan.rpt w]
puts $summary [format "%-28s %10d" "chains" $chain_count]
puts $summary [format "%-28s %s" "spine segments" [join [lmap walk $walks {llength $walk}] /]]
puts $summary [format "%-28s %s" "chain lengths" [join $lengths /]]
puts $summary [format "%-28s %10.2f %%" "spread over the shortest" [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts $summary [format "%-28s %10d of %d" "spine flops stitched" $stitched $total]
puts $summary [format "%-28s %10.0f um" "spine chain wire (Manhattan)" $wire]
puts $summary [format "%-28s %10d" "old chain cells removed" $removed]
puts $summary [format "%-28s %10d" "cells added by repair" [expr {[llength [$block getInsts]] - $cells_before + $removed}]]
sta::redirect_string_begin
report_worst_slack -max -digits 1
puts $summary "setup at SS, ideal clock: [string trim [sta::redirect_string_end]]"
close $summary
if {$stitched != $total || ($longest - $shortest) > 0.1 * $shortest} {
  error "chains are incomplete or unequal: $lengths, $stitched of $total stitched"
}

release_port_names [ord::get_db_block]
write_db $out/scan.odb
