source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/corners.tcl
source $::env(LEVEL_SETTINGS)
if {[info exists ::env(AFTER_PLACE_SETTINGS)]} {
  source $::env(AFTER_PLACE_SETTINGS)
}
set out $::env(CORRELATION_DIR)
set routed_odb $::env(ROUTED_ODB)
file mkdir $out

# This session never writes a database: extraction drops the router's patch wires, and the
# global route below runs only after every detailed wire has been removed from memory.
read_db $routed_odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib [level_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
set flow_rc $kit_dir/setRC.tcl
source $flow_rc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYERS
# Routing layers from M1 to the level's top layer and the cut layers between them. The router
# reports lengths in database units for a routing layer and a count for a cut layer.
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set columns {}
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend columns [list [$layer getNumber] [$layer getName] length]
  } elseif {$type eq "CUT" && [$layer getNumber] > [[$tech findLayer M1] getNumber]
            && [$layer getNumber] < [[$tech findLayer $max_routing_layer] getNumber]} {
    lappend columns [list [$layer getNumber] [$layer getName] count]
  }
}

proc layer_values {lengths} {
  set values {}
  foreach column $::columns {
    lassign $column number name kind
    set value [lindex $lengths $number]
    if {$kind eq "length"} {
      set value [format %.3f [expr {double($value) / $::dbu}]]
    }
    lappend values $value
  }
  return $values
}

# DETAILED ROUTES
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lappend routed_nets $net
  set detailed([$net getName]) [layer_values [drt::route_layer_lengths $wire]]
}
puts "nets with detailed routes: [llength $routed_nets]"

# TIMING OF ONE PARASITICS CASE
# Setup at SS, hold at SS and FF and the largest slew, then the slack and slew of the matched
# endpoints (setup at SS, hold at FF) and the slew of the matched pins.
set timing [open $out/timing.csv w]
puts $timing "case,setup_wns_SS,setup_tns_SS,hold_wns_SS,hold_wns_FF,hold_tns_FF,max_slew,max_slew_pin"
# Tie cells drive constants over long nets, whose slew means nothing, so their loads are left out.
set tie_pins {}
foreach tie [get_cells -quiet -hierarchical -filter "ref_name =~ TIE*"] {
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $tie -filter "direction == output"]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set tie_pins [get_full_name $pin] 1
    }
  }
}
set all_pins [lmap pin [get_pins -hierarchical *] {
  if {[dict exists $tie_pins [get_full_name $pin]]} continue
  set pin
}]

proc record_timing {case} {
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $::all_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $::timing [join [list $case [corner_slack SS max] [corner_tns SS max] [corner_slack SS min] \
    [corner_slack FF min] [corner_tns FF min] $worst_slew $worst_pin] ,]
  flush $::timing
  foreach {check delay corner} {setup max SS hold min FF} {
    foreach pin [dict get $::endpoints $check] {
      set path [find_timing_paths -path_delay $delay -scenes $corner -to $pin -group_path_count 1]
      dict lappend ::endpoint_slack [list $check [get_full_name $pin]] [get_property $path slack] \
        [get_property $pin slew_max]
    }
  }
  foreach pin $::slew_pins {
    dict lappend ::pin_slew [get_full_name $pin] [get_property $pin slew_max]
  }
  lappend ::cases $case
}

# EXTRACTED ROUTES
# The port budgets count from the register nearest the mean clock arrival as the SDC finds it. The
# SDC is read once, on the extracted routes, and every estimate is timed against the same budgets.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set extracted $::env(SPEF)
} else {
  set extracted $out/extracted.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $extracted
}
foreach corner $corners {
  read_spef -corner $corner $extracted
}
read_sdc $sdc_func

# Matched endpoints and pins
# Loads of one net share their slew, so one pin a net is taken.
set endpoints {}
foreach {check delay corner} {setup max SS hold min FF} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
  dict set endpoints $check [lrange [lmap path $paths { get_property $path endpoint }] 0 19]
}
set slews {}
foreach pin $all_pins {
  set slew [get_property $pin slew_max]
  if {$slew ne ""} { lappend slews [list $pin $slew] }
}
set slew_pins {}
set seen {}
foreach entry [lsort -real -decreasing -index 1 $slews] {
  set net [get_full_name [get_nets -quiet -of_objects [lindex $entry 0]]]
  if {$net in $seen} continue
  lappend seen $net
  lappend slew_pins [lindex $entry 0]
  if {[llength $slew_pins] == 20} break
}
record_timing extracted

# GLOBAL ROUTES
# The global router leaves alone every net that has a detailed wire, so the wires are removed from
# memory and the routed placement is routed again with the route stage's layers and adjustments.
foreach net $routed_nets {
  odb::dbWire_destroy [$net getWire]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {[info exists route_adjustments]} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} else {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
}
pin_access
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $out/congestion.rpt

# The estimate writes one SPEF a corner with equal values, so one is kept.
proc estimate {case mode} {
  estimate_parasitics $mode -spef_file $::out/estimate_$case.spef
  foreach corner [lrange $::corners 1 end] {
    file delete $::out/estimate_${case}_$corner.spef
  }
  if {$case ne "steiner"} {
    record_timing $case
  }
}
estimate flow -global_routing

# PLACEMENT ESTIMATE
# With a wire of one unit of R and C a micron, the placement estimate's capacitance of a net is its
# Steiner length. The flow's own placement estimate takes the clock wire of the tree stage's layer.
set_wire_rc -resistance 1 -capacitance 1
estimate steiner -placement
source $flow_rc
set_wire_rc -clock -layer $clock_wire_layer
estimate placement_flow -placement

# NET TABLE
set units [list [sta::resistance_ui_sta 1.0] [sta::capacitance_ui_sta 1.0]]
set table [open $out/nets.csv w]
puts $table "# routed database $routed_odb"
puts $table "# units $units"
set header {net type}
foreach source {detailed global} {
  foreach column $columns {
    lappend header ${source}_[lindex $column 1]
  }
}
puts $table [join $header ,]
foreach net $routed_nets {
  set name [$net getName]
  set row [concat [list $name [string tolower [$net getSigType]]] $detailed($name) \
    [layer_values [grt::route_layer_lengths $net]]]
  puts $table [join $row ,]
}
close $table

# FITTED LAYER RC
set fit_options [expr {[info exists ::env(FIT_OPTIONS)] ? $::env(FIT_OPTIONS) : ""}]
set first [lindex $corners 0]
exec python3 [file dirname [info script]]/correlate_rc.py fit --nets $out/nets.csv --extracted $extracted \
  --estimate $out/estimate_flow_$first.spef --steiner $out/estimate_steiner_$first.spef --flow-rc $flow_rc \
  --out $out {*}$fit_options >@ stdout 2>@ stderr
source $out/rc_detailed_fit.tcl
estimate detailed_fit -global_routing
source $out/rc_global_fit.tcl
estimate global_fit -global_routing
estimate placement_fit -placement
close $timing

# MATCHED ENDPOINTS AND PINS
set file [open $out/endpoints.csv w]
puts $file "check,endpoint,[join [lmap case $cases { string cat slack_$case }] ,],[join [lmap case $cases { string cat slew_$case }] ,]"
dict for {key values} $endpoint_slack {
  set slacks {}
  set slews {}
  foreach {slack slew} $values {
    lappend slacks $slack
    lappend slews $slew
  }
  puts $file [join [concat $key $slacks $slews] ,]
}
close $file
set file [open $out/slews.csv w]
puts $file "pin,[join [lmap case $cases { string cat slew_$case }] ,]"
dict for {name values} $pin_slew {
  puts $file [join [concat [list $name] $values] ,]
}
close $file
