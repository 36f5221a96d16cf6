source flow/common/platform.tcl
suppress_msg 1212
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set trial [expr {$::env(FLAT_TRIAL) eq "1"}]
set top_spef $::env(FLAT_TOP_SPEF)
set bank_spefs $::env(FLAT_BANK_SPEFS)
set sdc $::env(FLAT_SDC)
file mkdir $out

# INPUTS
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) $sdc]
if {!$trial} { lappend inputs $top_spef }
foreach {copy spef} $bank_spefs { lappend inputs $spef }
foreach file $inputs {
  if {![file readable $file]} { error "missing input $file" }
}

# LIBRARIES
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which would leave
# the gated registers of the shift mode untimed. The GCLK arcs' when conditions are therefore
# dropped in run-time copies of the sequential libraries.
set seq_dir $::env(FLAT_SEQ_LIBERTY)
foreach lib [concat [kit_liberty $corner {LVT RVT SLVT}] [macro_liberty {fakeregfile_128x64 fakeregfile_64x64}]] {
  if {[string match *_SEQ_* [file tail $lib]]} { set lib $seq_dir/[file tail $lib] }
  if {![file readable $lib]} { error "missing Liberty $lib" }
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes mielec_rop

set copies {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "rop_bank"} { lappend copies [get_full_name $instance] }
}
if {[llength $copies] != 4} { error "expected four rop_bank copies, found: $copies" }
foreach {copy spef} $bank_spefs {
  if {$copy ni $copies} { error "$copy is no rop_bank copy of the top netlist" }
}

# PARASITICS
proc read_parasitics {} {
  if {!$::trial} { read_spef $::top_spef }
  foreach {copy spef} $::bank_spefs { read_spef -path $copy $spef }
}
read_parasitics

# CONSTRAINTS
# analysis settings of sign-off
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC counts port delays from the mean clock arrival at the registers. In the top's sign-off
# the banks are macros, so only the top's own registers count there. The register search is held
# to those while the SDC is read, to keep the same reference register here.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set registers [::sta::all_registers_flat {*}$args]
  if {"-clock_pins" ni $args} { return $registers }
  set top [sta::top_instance]
  return [lmap pin $registers { if {[[$pin instance] parent] ne $top} continue; set pin }]
}
read_sdc $sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
set_propagated_clock [all_clocks]

# An arrival asked for by the SDC fixes each net's reduced model, so the parasitics are read
# again to take in the SDC's loads.
read_parasitics

# ANNOTATION
# In a trial the top SPEF is not read, so a driver whose net reaches the top level is excused.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set report [read $file]
close $file
if {[regexp -all {Found \d+} $report] != 2} { error "cannot read report_parasitic_annotation" }

proc at_top {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return 0 }
  if {[$pin is_top_level_port]} { return 1 }
  return [expr {[[[$pin net] highest_connected_net] instance] eq [sta::top_instance]}]
}
set missing [dict create]
set excused 0
foreach line [split $report \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  if {$trial && [at_top $driver]} {
    incr excused
    continue
  }
  set place top
  regexp {^(u_bank_[a-z]+)/} $driver -> place
  dict incr missing $place
}
set annotation complete
if {[dict size $missing]} {
  set annotation "incomplete ([join [lmap {place count} $missing { string cat "$place $count" }] {, }] drivers)"
} elseif {$trial} {
  set annotation "banks complete, top SPEF not read ($excused drivers at the top excused)"
}

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_count [sta::endpoint_violation_count min]

# worst endpoint by level
set regions [dict create]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set place top
    regexp {^(u_bank_[a-z]+)/} $pin -> place
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $regions $place $side] || $slack < [lindex [dict get $regions $place $side] 0]} {
      dict set regions $place $side [list $slack $pin]
    }
  }
}
set file [open $out/regions.txt w]
foreach place [lsort [dict keys $regions]] {
  lassign [dict get $regions $place max] setup setup_pin
  lassign [dict get $regions $place min] hold hold_pin
  puts $file [format "%-6s %-6s %-10s %9.1f %9.1f  %s  %s" $mode $corner $place $setup $hold $setup_pin $hold_pin]
}
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold.rpt

# FIGURES
set verdict PASS
if {$setup_wns < 0 || $hold_wns < 0 || [dict size $missing]} { set verdict FAIL }
set file [open $out/figures.txt w]
puts $file [format "%-6s %-6s %9.1f %10.1f %6d %9.1f %10.1f %6d  %-7s  %s" $mode $corner \
  $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count $verdict $annotation]
close $file
puts "flat timing $mode $corner: setup $setup_wns ps ($setup_count), hold $hold_wns ps ($hold_count), annotation $annotation: $verdict"
if {$verdict ne "PASS"} { exit 1 }
