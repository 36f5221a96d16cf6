source [file dirname [info script]]/platform.tcl
source $::env(LEVEL_SETTINGS)
if {[info exists ::env(AFTER_PLACE_SETTINGS)]} {
  source $::env(AFTER_PLACE_SETTINGS)
}
set out $::env(CORRELATION_DIR)
set routed_odb $::env(ROUTED_ODB)
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "$out/extracted.spef"}]
set estimate $out/estimate_flow_SS.spef
foreach file [list $routed_odb $extracted $estimate] {
  if {![file exists $file]} { error "correlate_paths: $file is missing; run the correlation first" }
}

# MATCHED PATHS, EXTRACTED ROUTES AGAINST THE GLOBAL-ROUTE ESTIMATE
# The correlation (correlate_rc.tcl) compares slack at matched endpoints. This session splits the
# difference on the worst setup paths at SS into its parts: the launch clock's arrival, each cell's
# delay, each wire's delay and the required time (the capture clock's arrival less the setup time),
# and writes every register clock pin's arrival under both parasitics. The required time is the
# slack plus the data arrival. Each path is found on the
# extracted routes and timed again through the same pins under the estimate.
read_db $routed_odb
foreach lib [level_liberty SS] {
  read_liberty $lib
}
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
read_spef $extracted
read_sdc $sdc_func
set path_count 20
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_height [expr {[[$block getDieArea] dy] / $dbu}]

proc point_list {path} {
  return [lmap point [get_property $path points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival]
  }]
}
proc clock_arrivals {} {
  return [lmap pin [get_pins -hierarchical */CLK] {
    list [get_full_name $pin] [get_property $pin arrival_max_rise]
  }]
}

set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                -sort_by_slack] {
  set points [point_list $path]
  set slack [get_property $path slack]
  lappend paths [list $slack [expr {$slack + [lindex $points end 1]}] $points]
  if {[llength $paths] == $path_count} break
}
set clocks(extracted) [clock_arrivals]

read_spef $estimate
set table [open $out/path_points.csv w]
puts $table "path,index,pin,direction,net,y,arrival_extracted,arrival_estimate"
set summary [open $out/path_ends.csv w]
puts $summary "path,startpoint,endpoint,slack_extracted,slack_estimate,required_extracted,required_estimate,die_height"
set index 0
foreach entry $paths {
  lassign $entry slack required points
  set pins [lmap point $points { lindex $point 0 }]
  set through [lrange $pins 1 end-1]
  set args [list -path_delay max -from [lindex $pins 0] -to [lindex $pins end] -group_path_count 1]
  if {[llength $through]} {
    foreach pin $through { lappend args -through $pin }
  }
  set again [lindex [find_timing_paths {*}$args] 0]
  if {$again eq ""} { error "correlate_paths: path $index is not found under the estimate" }
  set estimated [point_list $again]
  if {[llength $estimated] != [llength $points]} {
    error "correlate_paths: path $index has [llength $points] points extracted and [llength $estimated] estimated"
  }
  set slack_again [get_property $again slack]
  puts $summary [join [list $index [lindex $pins 0] [lindex $pins end] $slack $slack_again \
    $required [expr {$slack_again + [lindex $estimated end 1]}] $die_height] ,]
  set step 0
  foreach point $points other $estimated {
    set pin [lindex $point 0]
    if {$pin ne [lindex $other 0]} { error "correlate_paths: path $index differs at $pin" }
    set object [get_pins -quiet $pin]
    if {$object eq ""} { set object [get_ports $pin] }
    set direction [get_property $object direction]
    set net [get_nets -quiet -of_objects $object]
    set net [expr {$net eq "" ? "" : [get_full_name $net]}]
    # The pin's cell's lower edge in um, empty for a port.
    set y ""
    set iterm [expr {[get_pins -quiet $pin] eq "" ? "NULL" : [sta::sta_to_db_pin [get_pins $pin]]}]
    if {$iterm ne "NULL"} {
      set y [format %.2f [expr {[lindex [[$iterm getInst] getLocation] 1] / $dbu}]]
    }
    puts $table [join [list $index [incr step] $pin $direction $net $y [lindex $point 1] [lindex $other 1]] ,]
  }
  incr index
}
close $table
close $summary

set clocks(estimate) [clock_arrivals]
set arrivals [open $out/clock_arrival.csv w]
puts $arrivals "pin,arrival_extracted,arrival_estimate"
foreach one $clocks(extracted) other $clocks(estimate) {
  puts $arrivals [join [list [lindex $one 0] [lindex $one 1] [lindex $other 1]] ,]
}
close $arrivals
