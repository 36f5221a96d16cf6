# Every cell's master and place as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The resizer's own flavour swap stopped this stage with a crash in the global router's callback
# (repair_timing -sequence vt_swap on a routed database without global routes), so the swap is
# done here: each pass takes the paths under the margin at SS and moves every cell on them one
# flavour faster, RVT to LVT to SLVT. A swap that leaves a hold path under zero at either corner
# is taken back.
set faster {R L L SL}
set eco_passes 4
set eco_path_count 2000                  ;# worst paths a pass, one an endpoint
proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} { return $tag }
  return ""
}
proc path_instances {path_ends} {
  set names [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL" || [catch {$iterm getInst} inst]} continue
      # The clock network stays as built: its cells drive clock nets.
      set clock_cell 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {!$clock_cell} { dict set names [$inst getName] $inst }
    }
  }
  return [dict values $names]
}
# Cells on the failing hold paths. A path from an input port starts at the budget's reference
# register, and walking its pins stopped the timer with an assertion (run T5), so for those paths
# the cells come from the endpoint's fan-in instead.
proc hold_failing_cells {corners} {
  set cells {}
  foreach corner $corners {
    set register_ends [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
      -from [all_registers -clock_pins] -group_path_count 1000 -endpoint_path_count 1]
    lappend cells {*}[path_instances $register_ends]
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
      -from [all_inputs] -group_path_count 1000 -endpoint_path_count 1] {
      foreach cell [get_fanin -to [get_property $path_end endpoint] -flat -only_cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst ne "NULL"} { lappend cells $inst }
      }
    }
  }
  return $cells
}
# One flavour faster; returns the master it had, or nothing when there is no faster one.
# The kit's RVT libraries at SS and FF differ in the arcs of HA, XOR2 and XNOR2, and a swap of
# such a cell stopped this stage in the timer's graph (run T5), so they keep their flavour.
proc swap_faster {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(HA|XOR2|XNOR2)} $master]} { return "" }
  set tag [flavour_of $master]
  if {$tag eq "" || ![dict exists $::faster $tag]} { return "" }
  set next [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_[dict get $::faster $tag]]]
  if {$next eq "NULL"} { return "" }
  $inst swapMaster $next
  return $master
}
# Swaps ({inst master} pairs) whose cell lies on a failing hold path go back; returns their count.
proc take_back_hold {changed corners} {
  set on_hold [dict create]
  foreach inst [hold_failing_cells $corners] { dict set on_hold [$inst getName] 1 }
  if {![dict size $on_hold]} { return 0 }
  set count 0
  foreach entry $changed {
    lassign $entry inst master
    if {[dict exists $on_hold [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
  }
  return $count
}
set swapped_by_pass {}
set taken_back 0
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner SS -slack_max $eco_setup_margin \
    -group_path_count $eco_path_count -endpoint_path_count 1]
  if {![llength $ends]} break
  set changed {}
  foreach inst [path_instances $ends] {
    set master [swap_faster $inst]
    if {$master ne ""} { lappend changed [list $inst $master] }
  }
  if {![llength $changed]} {
    puts $report [format "pass %d: %d paths under %.0f ps, no cell left to swap on them" $pass [llength $ends] $eco_setup_margin]
    break
  }
  # Hold: cells on a failing hold path go back to their master of this pass.
  incr taken_back [take_back_hold $changed $corners]
  lappend swapped_by_pass [llength $changed]
  puts $report [format "pass %d: %d paths under %.0f ps, %d cells swapped, slack %.1f ps at SS" $pass \
    [llength $ends] $eco_setup_margin [llength $changed] [corner_slack SS max]]
  flush $report
}
puts $report [format "%-24s %10d" "swaps taken back (hold)" $taken_back]

# Slew: the driver of each pin over its limit goes one flavour faster, unless that breaks hold.
release_test_ports
set slew_swaps 0
for {set pass 0} {$pass < 2} {incr pass} {
  set changed {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL"} continue
      set master [swap_faster $inst]
      if {$master ne ""} { lappend changed [list $inst $master] }
    }
  }
  if {![llength $changed]} break
  incr taken_back [take_back_hold $changed $corners]
  incr slew_swaps [llength $changed]
}
puts $report [format "%-24s %10d" "drivers swapped (slew)" $slew_swaps]
puts $report [format "%-24s %10d" "slew violations left" [sta::max_slew_violation_count]]
read_sdc $sdc_func

# Only a change of flavour in place may stand: a cell added, removed, moved or given another
# function or size stops the stage.
set swapped 0
set wrong {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend wrong "$name added"
    continue
  }
  lassign [dict get $before $name] master location
  set now [[$inst getMaster] getName]
  if {[$inst getLocation] ne $location} { lappend wrong "$name moved" }
  if {$now ne $master} {
    if {[regsub {_ASAP7_75t_\w+$} $now {}] ne [regsub {_ASAP7_75t_\w+$} $master {}]} {
      lappend wrong "$name $master -> $now"
    } else {
      incr swapped
    }
  }
}
if {[llength $wrong] || [llength [$block getInsts]] != [dict size $before]} {
  puts $report "changes other than a flavour swap: [llength $wrong]"
  foreach line [lrange $wrong 0 20] { puts $report "  $line" }
  close $report
  error "the repair changed more than flavours: [lrange $wrong 0 5]"
}
puts $report [format "%-24s %10d" "cells swapped in flavour" $swapped]
puts $report "after the swap, on the same extracted routes"
corner_summary $report $corners
close $report
