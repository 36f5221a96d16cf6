source flow/common/platform.tcl
source flow/common/corners.tcl
source $::env(LEVEL_SETTINGS)
source flow/top/settings_after_place.tcl
source flow/top/scan_common.tcl
source flow/common/eco_common.tcl
set out $::env(BUILD_DIR)
set views $::env(BANK_TIMING_DIR)
set_thread_count $route_threads
set eco_slew_buffer BUFx4_ASAP7_75t_L    ;# beside a driver over the slew limit
set eco_port_buffer BUFx2_ASAP7_75t_R    ;# as the hold buffers at the other quad ports

# BUFFERS ON THE ROUTED LAYOUT
# The flavour swap in eco.tcl moves no cell and routes nothing, so two kinds of miss on the routed
# layout are out of its reach (run T5):
#  - a net whose driver has no faster flavour and still drives its load over the slew limit, such as
#    a scan flop's QN with its functional load 100 um away (4 pins at SS, the worst 0.3397 ns);
#  - an input port that meets a register or logic with no buffer between. The quad ports lose their
#    input buffers in the tree stage, and hold repair puts one back at all but the ports whose hold
#    was met without it (quad1_data[184] in run T5).
# Each such net gets a buffer beside its driver or port; only the new cells are placed, every other
# cell stays locked where it is, and only the changed nets are routed again.
# ROUTER RETRY
# The router can stop with DRT-1231 (a pin without access point) on a net that no change touched.
# In run T7 it stopped so in its third pass at the SE pin of a scan flop whose net was not among the
# 522 nets routed again, with no new buffer within 10 um, the flop locked in place, and its access
# point stored in the routed database; pin access in the same session reported no pin without one.
# The router's inputs held nothing that explains it. Each later session of this stage therefore
# starts again from the database written just before detailed routing, takes the wires off the
# nets of every pin named so far (build/mielec_rop/route_fix_access.txt, written afresh within one
# invocation by flow/top/route_fix.sh) and routes again from the kept guides.
proc route_changed {report} {
  set out $::out
  detailed_route -output_drc $out/route_fix_drc.rpt -droute_end_iter $::droute_end_iter -verbose 1
  set markers [router_marker_count $out/route_fix_drc.rpt]
  puts $report [format "%-32s %6d" "router violations" $markers]
  close $report
  write_db $out/route_fix.odb
}
set try [expr {[info exists ::env(ROUTE_FIX_TRY)] ? $::env(ROUTE_FIX_TRY) : 1}]
if {$try > 1} {
  read_db $out/route_fix_pre.odb
  set block [ord::get_db_block]
  set report [open $out/route_fix.rpt a]
  set list [open $out/route_fix_access.txt]
  set pins [split [string trim [read $list]] \n]
  close $list
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach pin $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "route_fix: instance of pin $pin is not in the database" }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route_fix: pin $pin has no net" }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $report [format "  try %d: DRT-1231 at %s, net %s routed again" $try $pin [$net getName]]
  }
  flush $report
  route_changed $report
  exit
}

read_db $out/route.odb
define_corners SS
foreach lib [concat [kit_liberty SS $repair_vts] [list $views/rop_bank_SS.lib]] {
  read_liberty -corner SS $lib
}
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_dir/setRC.tcl
read_spef -corner SS $out/route_extracted.spef
release_test_ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/route_fix.rpt w]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc microns {point} {
  return [list [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

# Nets over the slew limit at SS, the slowest corner, on the extracted routes.
set slew_nets [dict create]
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [driver_of $net] eq ""} continue
  dict set slew_nets [$net getName] $net
}
set port_nets [dict create]
foreach {port net} [bare_inputs $block] {
  dict set port_nets $net [$block findBTerm $port]
}
# Signal nets of the markers that the route stage left, whose wires are routed again. The router
# held 5 markers from its ninth pass to its fourteenth, spacing to the supply rails on M3 in the
# north spine (run T7).
set marker_nets [dict create]
if {[file exists $out/route_drc.rpt]} {
  set drc [open $out/route_drc.rpt]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $drc]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} { error "route_fix: net $name of the route stage's markers is not in the database" }
    if {[$net getSigType] ni {POWER GROUND}} { dict set marker_nets [$net getName] $net }
  }
  close $drc
}
puts $report [format "%-32s %6d" "nets over the slew limit (SS)" [dict size $slew_nets]]
puts $report [format "%-32s %6d" "input ports without a buffer" [dict size $port_nets]]
puts $report [format "%-32s %6d" "signal nets at router markers" [dict size $marker_nets]]

if {![dict size $slew_nets] && ![dict size $port_nets] && ![dict size $marker_nets]} {
  puts $report "nothing to mend: the routed layout goes on unchanged"
  close $report
  write_db $out/route_fix.odb
  exit
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}
set touched {}
dict for {name net} $slew_nets {
  set driver [driver_of $net]
  insert_buffer -buffer_cell $eco_slew_buffer -net $name \
    -location [microns [[$driver getInst] getLocation]] -buffer_name eco_slew -net_name eco_slew_net
  puts $report "  slew: $name, driver [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
dict for {name bterm} $port_nets {
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $eco_port_buffer -net $name \
    -location [microns [list [$box xCenter] [$box yCenter]]] -buffer_name eco_port -net_name eco_port_net
  puts $report "  port: [$bterm getName]"
}

# Only the new buffers move: every cell that was placed is locked for the legaliser.
set new_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend new_insts $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} {
    $inst setPlacementStatus [dict get $old_insts [$inst getName]]
  }
}
check_placement
# Every net on a new buffer is routed again.
set nets [dict create]
foreach inst $new_insts {
  puts $report [format "  %-28s %-22s at %s" [$inst getName] [[$inst getMaster] getName] [microns [$inst getLocation]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      dict set nets [$net getName] $net
    }
  }
}
set nets [dict merge $nets $marker_nets]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report [format "%-32s %6d" "buffers added" [llength $new_insts]]
puts $report [format "%-32s %6d" "nets routed again" [dict size $nets]]
flush $report
global_route -end_incremental -congestion_report_file $out/route_fix_congestion.rpt
write_db $out/route_fix_pre.odb
route_changed $report
