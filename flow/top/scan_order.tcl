# SCAN ORDER BY CLOCK ARRIVAL
# The placement order mixes registers from leaves whose clock arrives up to 75 ps apart, and the
# hops from an early to a late leaf then fail hold by as much. Once the tree is built, each spine
# segment is walked again leaf by leaf, the latest leaf first, and nearest neighbour within a leaf.
# Every hop then stays on one leaf or runs from a later leaf to an earlier one.
source flow/common/leaf_walk.tcl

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
    set driver [scan_link_driver $net]
    if {$driver eq ""} { error "scan order: nothing drives [$net getName]" }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "rop_bank"} break
    if {![dict exists $spine [$inst getName]]} { error "scan order: [$inst getName] drives chain $chain" }
    set segment [linsert $segment 0 $inst]
    set net [[$inst findITerm SI] getNet]
  }
  set first_net [[[lindex $segment 0] findITerm SI] getNet]

  lassign [[lindex $segment 0] getLocation] x y
  set walk [leaf_walk $segment $x $y]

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
