# Scan order by clock arrival, shared by the tree stages of both levels.

# The flop that drives a chain link, through any buffers; empty where a port drives it.
proc scan_link_driver {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
}

# Flops walked leaf by leaf, the latest leaf first at SS, nearest neighbour within a leaf, from the
# point x y. Every hop then stays on one leaf or runs from a later leaf to an earlier one. Returns
# {flop leaf_arrival} pairs.
proc leaf_walk {insts x y} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_arrival [dict create]
  dict for {leaf members} $leaves {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    dict set leaf_arrival $leaf [expr {$total / [llength $members]}]
  }
  set walk {}
  foreach {leaf arrival} [lsort -real -decreasing -stride 2 -index 1 $leaf_arrival] {
    set left [dict get $leaves $leaf]
    while {[llength $left]} {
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
  return $walk
}
