# SCAN ORDER BY CLOCK ARRIVAL
# The placement order mixes registers from leaves whose clock arrives up to 75 ps apart, and the
# hops from an early to a late leaf then fail hold by as much. Once the tree is built, each spine
# segment is walked again leaf by leaf, the latest leaf first, and nearest neighbour within a leaf.
# Every hop then stays on one leaf or runs from a later leaf to an earlier one.
proc chain_driver {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan order: nothing drives [$net getName]" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

set spine [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set spine [$inst getName] $inst }
}

set order_report [open $out/scan_order.txt w]
puts $order_report "chain position flop leaf_arrival_ps"
set reordered 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # The segment runs from the bank's scan_out pin to the scan_out port. It is traced back from the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set segment {}
  while {1} {
    set inst [[chain_driver $net] getInst]
    if {[[$inst getMaster] getName] eq "rop_bank"} break
    if {![dict exists $spine [$inst getName]]} { error "scan order: [$inst getName] drives chain $chain" }
    set segment [linsert $segment 0 $inst]
    set net [[$inst findITerm SI] getNet]
  }
  set first_net [[[lindex $segment 0] findITerm SI] getNet]

  # Leaves and their mean arrival at SS
  set leaves [dict create]
  foreach inst $segment {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_arrival [dict create]
  dict for {leaf members} $leaves {
    set total 0.0
    foreach inst $members { set total [expr {$total + [clock_arrival $inst]}] }
    dict set leaf_arrival $leaf [expr {$total / [llength $members]}]
  }
  set leaf_order [lsort -real -decreasing -stride 2 -index 1 [dict get $leaf_arrival]]

  # Walk
  set walk {}
  lassign [[lindex $segment 0] getLocation] x y
  foreach {leaf arrival} $leaf_order {
    set left [dict get $leaves $leaf]
    while {[llength $left] > 0} {
      set best 0
      set best_distance inf
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend walk [list $inst $arrival]
      lassign [$inst getLocation] x y
    }
  }

  # Stitch
  foreach inst $segment { [$inst findITerm SI] disconnect }
  set net $first_net
  set position 0
  foreach entry $walk {
    lassign $entry inst arrival
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    puts $order_report [format "%d %d %s %.1f" $chain $position [string map {\\ {}} [$inst getName]] $arrival]
    incr position
  }
  # The port gets a buffer of its own from the new last flop. Moving the last buffer ahead of it
  # instead would also move any functional load that the buffer drives (run T2), and the flop on the
  # port without a buffer failed the electrical check (run T4).
  set port_box [$port getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell BUFx2 $flop_vt]] scan_out_buffer_$chain]
  $buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMax] + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_buffer_${chain}_out"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm Y] connect $port_net
  incr reordered [llength $walk]
}
close $order_report
release_port_names $block
set removed_chain_buffers [remove_unloaded_buffers $block]
