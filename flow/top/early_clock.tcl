# EARLY CLOCK FOR THE QUAD INPUT REGISTERS
# The entry registers take the quad ports with about 400 ps of setup slack and launch the crossbar's
# longest paths. On the built tree they hang on late leaves, about 30 ps after the mean, so that
# input hold asked for two buffers a port under the north pins (run T2). Their clock gates are fed
# from earlier in the spine tree instead.
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Gates whose every register is an entry register
set early_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} continue
  set matched 1
  foreach sink $sinks {
    if {![regexp $early_clock_registers [$sink getName]]} { set matched 0; break }
  }
  if {$matched} { lappend early_gates [list $inst $sinks] }
}

# Feeds: the spine tree's buffered nets from the clock port, the bank trunk left out
set feeds {}
set queue [list $port_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [clock_driver $net]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
    lappend feeds [list $net [pin_arrival $driver SS] $x $y]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match clkbuf_bank_* [$inst getName]]} continue
    lappend queue [[$inst findITerm Y] getNet]
  }
}

proc early_register_mean {gates} {
  set total 0.0
  set count 0
  foreach entry $gates {
    foreach sink [lindex $entry 1] {
      set total [expr {$total + [pin_arrival [$sink findITerm CLK] SS]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc nearest_feed {feeds wanted x0 y0} {
  set best ""
  foreach feed $feeds {
    lassign $feed net arrival x y
    set cost [expr {abs($arrival - $wanted) + 0.1 * (abs($x - $x0) + abs($y - $y0)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
  }
  return [lrange $best 1 2]
}

# Root buffers amid the gates drive their clock pins, one for each group of gates taken in order
# along the pins. One buffer for all 32 gates carried 99.7 fF at 122 ps of slew at SS, which put
# 72 ps into each gate and launched the entry registers after the crossbar's capture (run T3).
# Their feed is chosen from the gates' own subtree delays, then moved until the registers' mean
# sits the lead ahead of the spine mean, which moves with them.
set early_before [early_register_mean $early_gates]
set early_report [list [format "%-32s %d gates, %d registers, %d root buffers" "early clock" [llength $early_gates] \
  [tcl::mathop::+ {*}[lmap entry $early_gates {llength [lindex $entry 1]}]] $early_root_groups]]
set subtree 0.0
set placed_gates {}
foreach entry $early_gates {
  lassign $entry gate sinks
  set clock_pin [$gate findITerm CLK]
  set gate_arrival [pin_arrival $clock_pin SS]
  set register_arrival 0.0
  foreach sink $sinks {
    set register_arrival [expr {$register_arrival + [pin_arrival [$sink findITerm CLK] SS] / [llength $sinks]}]
  }
  set subtree [expr {$subtree + ($register_arrival - $gate_arrival) / [llength $early_gates]}]
  lassign [$clock_pin getAvgXY] found x y
  lappend placed_gates [list $x $y $clock_pin]
}
set placed_gates [lsort -real -index 0 $placed_gates]
set group_size [expr {int(ceil([llength $placed_gates] / double($early_root_groups)))}]
set gate_groups {}
for {set first 0} {$first < [llength $placed_gates]} {incr first $group_size} {
  lappend gate_groups [lrange $placed_gates $first [expr {$first + $group_size - 1}]]
}
set gate_x 0.0
set gate_y 0.0
foreach entry $placed_gates {
  set gate_x [expr {$gate_x + [lindex $entry 0] / double([llength $placed_gates])}]
  set gate_y [expr {$gate_y + [lindex $entry 1] / double([llength $placed_gates])}]
}
set early_target [expr {[mean_clock_arrival clk SS] - $early_clock_lead}]
set wanted [expr {$early_target - $subtree - $early_buffer_delay}]
lassign [nearest_feed $feeds $wanted $gate_x $gate_y] feed feed_arrival
set early_roots {}
foreach group $gate_groups {
  set x 0.0
  set y 0.0
  foreach entry $group {
    set x [expr {$x + [lindex $entry 0] / double([llength $group])}]
    set y [expr {$y + [lindex $entry 1] / double([llength $group])}]
  }
  set name clkbuf_early_root_[llength $early_roots]
  set early_net [add_buffer $name $early_clock_buffer $x $y $feed]
  foreach entry $group {
    set clock_pin [lindex $entry 2]
    $clock_pin disconnect
    $clock_pin connect $early_net
  }
  lappend early_roots [$block findInst $name]
}
detailed_placement
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set early_target [expr {[mean_clock_arrival clk SS] - $early_clock_lead}]
  set early_mean [early_register_mean $early_gates]
  lappend early_report [format "early clock round %d: feed %s at %.1f ps, registers %.1f ps, target %.1f ps" \
    $round [string map {\\ {}} [$feed getName]] $feed_arrival $early_mean $early_target]
  if {abs($early_mean - $early_target) < 4.0} break
  set wanted [expr {$feed_arrival - ($early_mean - $early_target)}]
  lassign [nearest_feed $feeds $wanted $gate_x $gate_y] next next_arrival
  if {$next eq $feed} break
  set feed $next
  set feed_arrival $next_arrival
  foreach root $early_roots {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $feed
  }
}
set early_count [llength $early_gates]
lappend early_report [format "early clock registers %.1f -> %.1f ps at SS, subtree %.1f ps" $early_before $early_mean $subtree]
