# Shared by the routed-layout repairs (eco_route.tcl, eco.tcl).

# Pins over their slew limit, from the timer's violator report.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# The scan enable and test mode are released, as in global route, since a net under case analysis
# shows no slew and the scan enable's pins at the clock gate copies were left over the limit (run T4).
proc release_test_ports {} {
  foreach port [list $::test_enable test_mode] {
    catch {unset_case_analysis [get_ports $port]}
  }
}
