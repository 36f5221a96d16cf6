proc remove_unloaded_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|TIE)} [[$inst getMaster] getName]]} continue
      set dangling 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { set dangling 0 }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} { set dangling 0 }
        }
      }
      if {!$dangling} continue
      set nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# A net keeps the name of the port that was taken off it, scan_out[0] say, and write_verilog then
# writes it as that port's bit beside the port's own assign, which shorts the two nets in every
# reader of the netlist (run T2). Such nets are renamed.
proc release_port_names {block} {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || [$bterm getNet] eq $net} continue
    set base "[string map {[ _ ] {}} [$bterm getName]]_released"
    set name $base
    for {set copy 1} {[$block findNet $name] ne "NULL"} {incr copy} { set name "${base}_$copy" }
    $net rename $name
    incr renamed
  }
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$bterm getNet] ne $net} { error "net [$net getName] keeps the name of a port that it does not carry" }
  }
  return $renamed
}

# Input ports whose net reaches anything but a buffer, as {port net} pairs.
proc bare_inputs {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$bterm getName] [$net getName]
        break
      }
    }
  }
  return $found
}

# An input port that reaches a register or gate with no buffer between gets one at its pin, since
# sign-off asks for a buffer at each port that switches. Hold repair leaves a quad port bare where
# its hold was met without the buffer that the tree stage took away (run S1), and buffer_ports
# skips test_mode under case analysis.
proc buffer_bare_inputs {block buffer_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set names [bare_inputs $block]
  foreach {port net} $names {
    set box [[$block findBTerm $port] getBBox]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name input_bare -net_name input_bare_net
  }
  return [dict keys $names]
}

# REPEATERS ON LONG NETS INTO THE BANKS
# In run S2 the 19 nets that route_fix found over the slew limit at SS were all inputs of the south
# banks' fragment ports: 103 to 131 um of wire, almost all of it on M3 in a bus of parallel wires,
# each driven by a BUFx24 in the spine. The detailed routes follow their guides, and the extracted
# resistance and ground capacitance per um are near the estimate's, but most of each net's
# capacitance couples to its neighbours in the bus (net5115: 18.1 of 21.5 fF), and the extracted
# slew read 1.40 to 2.60 times the global-route estimate (over all bank inputs the median is 0.93).
# No driver size mends a wire that long, so every hardened block's input pin whose driver stands
# more than `reach` um away (Manhattan, pin to pin) gets a repeater halfway, before repair sees the
# global routes. Returns the pins so buffered.
proc buffer_long_block_inputs {block buffer_cell reach} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other; break }
      }
      if {$driver eq ""} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { error "buffer_long_block_inputs: [$inst getName]/[[$iterm getMTerm] getName] has no shape" }
      lassign [$driver getAvgXY] ok dx dy
      if {!$ok} { error "buffer_long_block_inputs: driver [[$driver getInst] getName] has no shape" }
      set length [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      if {$length <= $reach} continue
      lappend found [list [$inst getName]/[[$iterm getMTerm] getName] \
        [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}] $length]
    }
  }
  # The halfway point is moved into the row under it (the banks' pins lie just outside the rows,
  # and insert_buffer stops with a floating-point fault on a point off the rows).
  set width [[[::ord::get_db] findMaster $buffer_cell] getWidth]
  set pins {}
  foreach entry $found {
    lassign $entry name x y length
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] <= $y && $y < [$box yMax] && ($row eq "" || abs([$box xCenter] - $x) < abs([[$row getBBox] xCenter] - $x))} {
        set row $candidate
      }
    }
    if {$row eq ""} { error "buffer_long_block_inputs: no row under the halfway point of $name" }
    set box [$row getBBox]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - 2 * $width)}]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_full_name $pin] ne $name} { error "buffer_long_block_inputs: pin $name not found" }
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {([$box yMin] + 1) / double($dbu)}]] \
      -buffer_name input_repeater -net_name input_repeater_net
    lappend pins [format "%s %.1f" $name $length]
  }
  return $pins
}
