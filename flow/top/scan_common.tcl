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
