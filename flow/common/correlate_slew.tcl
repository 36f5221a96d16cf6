source [file dirname [info script]]/platform.tcl
source $::env(LEVEL_SETTINGS)
if {[info exists ::env(AFTER_PLACE_SETTINGS)]} {
  source $::env(AFTER_PLACE_SETTINGS)
}
# SLEW OF NAMED NETS, EXTRACTED ROUTES AGAINST THE GLOBAL-ROUTE ESTIMATE
# For each net named in SLEW_NETS (one a line, such as the nets that route_fix found over the slew
# limit), the largest slew at SS over its load pins under the extracted SPEF and under the
# correlation's global-route estimate (estimate_flow_SS.spef), on the routed database.
set out $::env(CORRELATION_DIR)
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "$out/extracted.spef"}]
foreach file [list $::env(ROUTED_ODB) $extracted $out/estimate_flow_SS.spef $::env(SLEW_NETS)] {
  if {![file exists $file]} { error "correlate_slew: $file is missing" }
}
read_db $::env(ROUTED_ODB)
foreach lib [level_liberty SS] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_dir/setRC.tcl
set list [open $::env(SLEW_NETS)]
set nets [split [string trim [read $list]] \n]
close $list
if {![llength $nets]} { error "correlate_slew: $::env(SLEW_NETS) names no net" }
proc worst_load {net} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst_pin eq ""} { error "correlate_slew: net $net has no timed load" }
  return [list $worst $worst_pin]
}
# Every input pin of a hardened block, to set the named nets against the rest.
set block_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set block_pins [concat $block_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
  }
}
if {![llength $block_pins]} { error "correlate_slew: no input pin of a hardened block" }
proc pin_slews {pins} {
  set slews [dict create]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} { dict set slews [get_full_name $pin] $slew }
  }
  return $slews
}
read_spef $extracted
foreach net $nets { set from_extraction($net) [worst_load $net] }
set block_extracted [pin_slews $block_pins]
read_spef $out/estimate_flow_SS.spef
set block_estimate [pin_slews $block_pins]
set report [open $out/slew_nets.txt w]
puts $report "Largest load slew at SS (ps) of the nets in $::env(SLEW_NETS), extracted against the global-route estimate."
foreach net $nets {
  lassign $from_extraction($net) slew pin
  set estimate [lindex [worst_load $net] 0]
  puts $report [format "%-12s %-36s extracted %6.1f  estimate %6.1f  ratio %.2f" $net $pin $slew $estimate \
    [expr {$slew / $estimate}]]
}
set ratios {}
dict for {pin slew} $block_extracted {
  if {[dict exists $block_estimate $pin] && [dict get $block_estimate $pin] > 40.0} {
    lappend ratios [expr {$slew / [dict get $block_estimate $pin]}]
  }
}
if {[llength $ratios]} {
  set ratios [lsort -real $ratios]
  set count [llength $ratios]
  puts $report [format "Every hardened block's input pin with an estimated slew over 40 ps (%d of %d): ratio extracted / estimate p50 %.2f, p90 %.2f, p99 %.2f, most %.2f" \
    $count [llength $block_pins] [lindex $ratios [expr {$count / 2}]] [lindex $ratios [expr {9 * $count / 10}]] \
    [lindex $ratios [expr {99 * $count / 100}]] [lindex $ratios end]]
}
close $report
