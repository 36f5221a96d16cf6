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
