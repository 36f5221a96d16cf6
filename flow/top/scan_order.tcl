# SCAN ORDER BY CLOCK ARRIVAL
# The placement order mixes registers from leaves whose clock arrives up to 75 ps apart, and the
# hops from an early to a late leaf then fail hold by as much. Once the tree is built, each spine
# segment is walked again leaf by leaf, the latest leaf first, and nearest neighbour within a leaf.
# Every hop then stays on one leaf or runs from a later leaf to an earlier one.
proc chain_successor {net spine} {
  set front [list $net]
  set found {}
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "SI" && [dict exists $spine [$inst getName]]} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] getName] eq "rop_bank" && [string match scan_in* $pin]} {
        lappend found [list bank $load]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan order: [llength $found] chain successors found where one is expected"
  }
  return [lindex $found 0]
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
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segment {}
  while {1} {
    lassign [chain_successor $net $spine] kind item
    if {$kind eq "bank"} break
    lappend segment $item
    set net [[$item findITerm QN] getNet]
  }
  set bank_pin $item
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
  # The bank's chain input is joined to the new last flop itself. Moving the last buffer ahead of it
  # instead would also move any functional load that the buffer drives (run T2).
  $bank_pin disconnect
  $bank_pin connect $net
  incr reordered [llength $walk]
}
close $order_report
set removed_chain_buffers [remove_unloaded_buffers $block]
