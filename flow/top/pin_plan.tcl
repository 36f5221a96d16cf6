source flow/common/platform.tcl
source $::env(LEVEL_SETTINGS)
set plan_file $::env(PIN_PLAN)
set source_odb $::env(PIN_PLAN_ODB)
set run $::env(PIN_PLAN_RUN)

read_db $source_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# PIN ZONE
# Between the halos of the two bank columns, as the floorplan sets it.
set halo [expr {round($bank_halo * $dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set zone_west [expr {$spine_west + $halo}]
set zone_east [expr {$spine_east - $halo}]

# SLOTS
# Every pin_tracks-th track of each layer, from the first one whose pin lies inside the zone.
set slots {}
foreach layer_name $pin_layers {
  set layer [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set usable {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x - $half_width >= $zone_west && $x + $half_width <= $zone_east} { lappend usable $x }
  }
  for {set index 0} {$index < [llength $usable]} {incr index $pin_tracks} {
    lappend slots [list [lindex $usable $index] $layer_name]
  }
}
set slots [lsort -integer -index 0 $slots]

# TARGETS
# A port's target is the mean x of the cells it meets beyond any buffers or inverters: the sinks of
# an input, the driver of an output. Bank pins count where they stand on the bank edge. The scan
# stage stitches the chains again after placement, so a scan input of the spine's flops does not
# count.
proc is_buffer {inst} {
  return [matches [[$inst getMaster] getName] {BUF* HB* INV*}]
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc port_target {bterm} {
  set ends {}
  set seen [dict create]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT"} {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI" && ![[$inst getMaster] isBlock]} continue
        if {[is_buffer $inst]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} { lappend nets [$other getNet] }
          }
          continue
        }
      } else {
        if {![$iterm isOutputSignal]} continue
        if {[is_buffer $inst]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal]} { lappend nets [$other getNet] }
          }
          continue
        }
      }
      if {![$inst isPlaced]} { error "pin plan: [$inst getName] on port [$bterm getName] is not placed" }
      lappend ends [pin_x $iterm]
    }
  }
  if {![llength $ends]} { error "pin plan: port [$bterm getName] meets no cell" }
  return [expr {[tcl::mathop::+ {*}$ends] / [llength $ends]}]
}

set targets {north {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set north [matches $name $north_ports]
  if {$north == [matches $name $south_ports]} { error "pin plan: port $name is in [expr {$north ? "both" : "neither"}] port list" }
  dict lappend targets [expr {$north ? "north" : "south"}] [list $name [port_target $bterm]]
}

# ASSIGNMENT
# Ports in order of their targets take slots in the same order, which is the order that gives the
# least total distance from target to pin. Port k of n may take slot k to k + spare only, so the
# table keeps spare + 1 entries a port.
proc assign {ports slots} {
  set ports [lsort -real -index 1 [lsort -index 0 $ports]]
  set spare [expr {[llength $slots] - [llength $ports]}]
  if {$spare < 0} { error "pin plan: [llength $ports] ports for [llength $slots] slots" }
  set previous [lrepeat [expr {$spare + 1}] 0.0]
  set choices {}
  for {set index 0} {$index < [llength $ports]} {incr index} {
    set target [lindex $ports $index 1]
    set row {}
    set choice {}
    set best_cost Inf
    set best_shift 0
    for {set shift 0} {$shift <= $spare} {incr shift} {
      if {[lindex $previous $shift] < $best_cost} {
        set best_cost [lindex $previous $shift]
        set best_shift $shift
      }
      set slot_x [lindex $slots [expr {$index + $shift}] 0]
      lappend row [expr {$best_cost + abs($target - $slot_x)}]
      lappend choice $best_shift
    }
    set previous $row
    lappend choices $choice
  }
  set shift [lsearch -exact $previous [tcl::mathfunc::min {*}$previous]]
  set placed {}
  for {set index [expr {[llength $ports] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $ports $index] name target
    lappend placed [list $name {*}[lindex $slots [expr {$index + $shift}]] $target]
    set shift [lindex $choices $index $shift]
  }
  return [lreverse $placed]
}

# PLAN
set plan [open $plan_file.new w]
puts $plan "# Generated by flow/top/pin_plan.tcl (make pin-plan-top) from the place stage of $run; not edited by hand."
puts $plan "# port edge layer x_um"
foreach edge {north south} {
  set placed [assign [dict get $targets $edge] $slots]
  set moved 0
  set distance 0.0
  set farthest 0.0
  set distance_before 0.0
  foreach entry $placed {
    lassign $entry name x layer target
    puts $plan [format "%-18s %-5s %-2s %8.3f" $name $edge $layer [um $x]]
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x_before [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$x_before != $x || [[$box getTechLayer] getName] ne $layer} { incr moved }
    set distance [expr {$distance + abs($target - $x)}]
    set distance_before [expr {$distance_before + abs($target - $x_before)}]
    set farthest [expr {max($farthest, abs($target - $x))}]
  }
  set count [llength $placed]
  puts [format "pin plan: %s %d ports in %d slots, mean %.3f um and at most %.3f um from target (%s: mean %.3f um), %d moved" \
    $edge $count [llength $slots] [um [expr {$distance / $count}]] [um $farthest] [file tail $source_odb] \
    [um [expr {$distance_before / $count}]] $moved]
}
close $plan
file rename -force $plan_file.new $plan_file
puts "pin plan: written to $plan_file"
