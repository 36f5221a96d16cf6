# Hold cells of the top by the input port that they delay: each cell named hold<N> by the hold repair
# is followed back through buffers and delay cells to the net's driver; where that is an input
# port, the cell counts for the port's bus, else it counts as internal. Reads HOLD_ODB, writes
# the table to stdout and to HOLD_REPORT.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
set counts [dict create]
set ports [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]} [$inst getName]]} continue
  incr total
  set cell $inst
  set port ""
  while {1} {
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} break
    set net [$input getNet]
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm ne ""} {
      set port [$bterm getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set cell [$driver getInst]
  }
  if {$port eq ""} {
    dict incr counts internal
  } else {
    dict incr counts [regsub {\[.*} $port {}]
    dict incr ports $port
  }
}
if {$total == 0} { error "hold_by_port: no hold cell in $::env(HOLD_ODB)" }
set report [open $::env(HOLD_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel "hold cells by the input port that they delay, $::env(HOLD_ODB)"
  puts $channel [format "  %-24s %6d" "all" $total]
  foreach key [lsort [dict keys $counts]] {
    puts $channel [format "  %-24s %6d" $key [dict get $counts $key]]
  }
  set spread [dict create]
  dict for {port count} $ports { dict incr spread $count }
  puts $channel "ports delayed: [dict size $ports]"
  foreach count [lsort -integer [dict keys $spread]] {
    puts $channel [format "  %6d ports with %d hold cells" [dict get $spread $count] $count]
  }
}
close $report
