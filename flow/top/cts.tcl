source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/hold_groups.tcl
source $::env(LEVEL_SETTINGS)
source flow/top/settings_after_place.tcl
source flow/top/scan_common.tcl
set out $::env(BUILD_DIR)
set views $::env(BANK_TIMING_DIR)
set_thread_count $threads

read_db $out/scan.odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [kit_liberty $corner $repair_vts] [list $views/rop_bank_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $sdc_func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $kit_dont_use_repair
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# PORT BUFFERS
# The scan enable and test mode are under case analysis, which buffer_ports and repair_design skip.
# They are released here so that their ports get a buffer and their loads a tree, and set again
# with the SDC below.
unset_case_analysis [get_ports $test_enable]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs

# The quad ports each feed two entry registers, whose input hold at FF needs about 20 ps of delay
# beyond the port's own wire: the budget counts from a reference register's early clock path, the
# entry registers capture on their late one, and their clock leads the mean by at most the port skew
# limit. Hold repair put one or two buffers at each such port instead (1,420 in run T5). The port's
# own buffer is a delay cell that covers it. A port that also feeds logic keeps its plain buffer.
# A delay cell drives weakly, so it goes beside the two registers it feeds, out of the pin band
# whose rows the pins' via stacks need. Left at the port, or just south of the band, 15 of them
# drove their loads over the slew limit on the extracted routes (run T7).
set quad_delay_cells 0
set band_south [expr {[[$block getCoreArea] yMax] - round(($pin_band_height + $kit_row_height) * [$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^quad[01]_} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match input* [$buffer getName]]} continue
    set logic_loads 0
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![string match *DF* [[[$load getInst] getMaster] getName]]} { incr logic_loads }
    }
    if {!$logic_loads} {
      $buffer swapMaster [$db findMaster $quad_port_buffer]
      set load_x 0.0
      set load_y 0.0
      set loads [lmap load [[[$buffer findITerm Y] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        set load_x [expr {$load_x + $x / double([llength $loads])}]
        set load_y [expr {$load_y + $y / double([llength $loads])}]
      }
      $buffer setLocation [expr {round($load_x)}] [expr {min(round($load_y), $band_south)}]
      incr quad_delay_cells
    }
  }
}
puts "quad port buffers made delay cells: $quad_delay_cells"
estimate_parasitics -placement
repair_design
detailed_placement
set cells_ports [llength [$block getInsts]]

# BANK LATENCY
# Every path between the spine and a bank starts or ends at one of the bank's port flops, which sit
# on its ungated clock ahead of the root gate. Their latency is the timing view's shortest clock tree
# path, and the spine is balanced to it. The bank's register mean, which the gated registers set,
# is reported beside it.
proc view_latency {path} {
  set lib [open $path]
  set text [read $lib]
  close $lib
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
    error "no min_clock_tree_path on the clock pin in $path"
  }
  return $value
}
set bank_latency [dict create]
foreach corner $corners {
  dict set bank_latency $corner [view_latency $views/rop_bank_$corner.lib]
}
set latency_file [open $bank_latency_report]
set bank_register_mean {}
while {[gets $latency_file line] >= 0} {
  regexp {^register mean arrival\s+SS\s+([-0-9.]+) ps\s+FF\s+([-0-9.]+) ps} $line -> ss ff
}
close $latency_file
set bank_register_mean [dict create SS $ss FF $ff]

# SPINE TREE
# The bank clock pins are taken off the net, so that the tree builder balances the spine's own
# registers and gates. The banks get a trunk of their own below.
set clock_port [$block findBTerm clk]
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_bank"} continue
  set iterm [$inst findITerm clk]
  lappend bank_pins $iterm
  $iterm disconnect
}
source flow/common/gate_split.tcl

# The builder is left to count each clock gate's own subtree into its arrival, so that gated and
# free registers come out together. Without that the gated branches ran 150 ps late.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -dont_use_dummy_load -repair_clock_nets
set cells_tree [llength [$block getInsts]]

proc pin_arrival {iterm corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# BANK TRUNK
# One buffer at the clock pin, one in the middle of the spine between the north and south banks,
# and one beside each bank's clk pin, so that the banks are clocked as early as the die allows.
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 2 * $dbu}]
set port_net [$clock_port getNet]
set trunk [add_buffer clkbuf_bank_trunk $bank_clock_buffer $port_x $port_y $port_net]
set middle_y 0
foreach iterm $bank_pins {
  lassign [$iterm getAvgXY] found x y
  set middle_y [expr {$middle_y + $y / double([llength $bank_pins])}]
}
set middle [add_buffer clkbuf_bank_middle $bank_clock_buffer $port_x $middle_y $trunk]
foreach iterm $bank_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x < $port_x ? 1 : -1}]
  set feed [add_buffer clkbuf_bank_[string map {u_bank_ {}} [$inst getName]] $bank_clock_buffer \
    [expr {$x + $side * 2.5 * $dbu}] $y $middle]
  $iterm connect $feed
}
detailed_placement

# LONG LEAVES
# The ungated registers' H-tree (clk_regs, 109 registers over the spine's length) stops at about
# 14 registers a region of 29 x 54 um, and its buffers landed up to 84 um from their registers,
# which gave 128.6 ps of clock slew at TT against 60 (run T3). A tree net that reaches further than
# clock_leaf_reach from its driver gets one more buffer at the centroid of its loads. The trunk
# and delay chain are built and judged apart.
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "" || ![llength $loads]} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  if {[regexp {^clkbuf_(bank_|spine_delay_|early_|leaf_reach_)} [$driver_inst getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0
  set load_x 0.0
  set load_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    set load_x [expr {$load_x + $x / double([llength $loads])}]
    set load_y [expr {$load_y + $y / double([llength $loads])}]
  }
  if {$reach <= $clock_leaf_reach * $dbu} continue
  set leaf_net [add_buffer clkbuf_leaf_reach_$leaf_buffers $cts_root_buffer $load_x $load_y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr leaf_buffers
}
detailed_placement
puts "long tree nets buffered: $leaf_buffers"

# SPINE DELAY
# The spine's registers must see the clock when the banks' registers do, which is the bank pin's
# arrival plus the bank's own latency. The tree builder sets no target latency, so a chain of
# buffers goes ahead of the spine tree's root until its mean arrival reaches that time at SS.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
proc bank_mean {corner} {
  set total 0.0
  foreach iterm $::bank_pins {
    set total [expr {$total + [pin_arrival $iterm $corner] + [dict get $::bank_latency $corner]}]
  }
  return [expr {$total / [llength $::bank_pins]}]
}
set target [bank_mean SS]
set spine_mean [mean_clock_arrival clk SS]
if {$spine_mean >= $target} {
  puts [format "spine mean %.1f ps already at or past the banks' %.1f ps" $spine_mean $target]
}
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_bank_trunk"} { lappend roots $iterm }
}
set chain_input $port_net
set chain_count 0
set chain_step 0.0
set before $spine_mean
while {$chain_count < $delay_chain_limit && $spine_mean < $target - $chain_step / 2} {
  if {$chain_count == 0} {
    set add 1
  } else {
    set remaining [expr {($target - $spine_mean) / $chain_step}]
    if {$remaining < 0.5} break
    set add [expr {max(1, int(0.6 * $remaining))}]
  }
  for {set k 0} {$k < $add} {incr k} {
    foreach iterm $roots { $iterm disconnect }
    set chain_input [add_buffer clkbuf_spine_delay_$chain_count $delay_buffer $port_x $port_y $chain_input]
    foreach iterm $roots { $iterm connect $chain_input }
    incr chain_count
  }
  detailed_placement
  estimate_parasitics -placement
  set spine_mean [mean_clock_arrival clk SS]
  set target [bank_mean SS]
  set chain_step [expr {($spine_mean - $before) / $chain_count}]
  puts [format "spine delay chain %d buffers, spine mean %.1f ps, target %.1f ps" $chain_count $spine_mean $target]
  if {$chain_step < 1.0} break
}

# TRUNK RULE
# The bank trunk and the spine delay chain run up to 130 um on their own, so they get double
# spacing at the default width (trunk_rule; double width breaks M4.W.3). The tree builder gives its
# own root nets double spacing. The short feeds at the
# bank clock pins keep the default rule, since their wide wires left no track for the bank's own
# scan links beside the pin (global route overflow in run T3).
create_ndr -name clock_trunk {*}$trunk_rule
foreach net [$block getNets] {
  if {[regexp {^clkbuf_(bank_trunk|bank_middle|spine_delay_[0-9]+)_out$} [$net getName]] || $net eq $port_net} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

source flow/top/early_clock.tcl
global_connect
set cells_clock [llength [$block getInsts]]

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival, so the SDC is read again on the finished tree.
read_sdc $sdc_func
estimate_parasitics -placement
source flow/top/scan_order.tcl
global_connect
detailed_placement
estimate_parasitics -placement
set report [open $out/cts.rpt w]
puts $report [format "%-32s SS %6.1f ps   FF %6.1f ps   (%s)" "bank register mean latency" \
  [dict get $bank_register_mean SS] [dict get $bank_register_mean FF] $bank_latency_report]
puts $report [format "%-32s SS %6.1f ps   FF %6.1f ps   (min_clock_tree_path of the views)" "bank port flop latency" \
  [dict get $bank_latency SS] [dict get $bank_latency FF]]
foreach iterm $bank_pins {
  puts $report [format "%-32s SS %6.1f ps   FF %6.1f ps" "clock at [[$iterm getInst] getName]/clk" \
    [pin_arrival $iterm SS] [pin_arrival $iterm FF]]
}
puts $report [format "%-32s SS %6.1f ps   FF %6.1f ps" "bank port flop arrival" [bank_mean SS] [bank_mean FF]]
puts $report [format "%-32s SS %6.1f ps   FF %6.1f ps" "spine register mean" \
  [mean_clock_arrival clk SS] [mean_clock_arrival clk FF]]
puts $report [format "%-32s %d x %s, %.1f ps each at SS" "spine delay chain" $chain_count $delay_buffer $chain_step]
puts $report [format "%-32s %d, over %.0f um from their driver" "long tree nets buffered" $leaf_buffers $clock_leaf_reach]
puts $report "bank timing views: $views"
puts $report [format "%-32s %d gates over %d registers, %d copies" "clock gates split" $gates_split \
  $gate_split_limit $gate_copies]
puts $report [format "%-32s %d flops, %d chain buffers removed" "scan order by clock arrival" $reordered $removed_chain_buffers]
foreach line $early_report {
  puts $report $line
}
puts $report "before repair"
corner_summary $report $corners
hold_groups $report $corners $hold_margin
flush $report

# TIMING REPAIR
repair_timing -setup -repair_tns 100
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set bare_inputs [buffer_bare_inputs $block $port_buffer]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
puts $report "after repair"
corner_summary $report $corners
hold_groups $report $corners $hold_margin
puts $report "bare input ports buffered: [llength $bare_inputs] $bare_inputs"
cell_classes $report
set cells_after [llength [$block getInsts]]
puts $report [format "%-32s %10d" "cells added by port buffers" [expr {$cells_ports - $cells_before}]]
puts $report [format "%-32s %10d" "cells added by the tree" [expr {$cells_clock - $cells_ports}]]
puts $report [format "%-32s %10d" "cells added by repair" [expr {$cells_after - $cells_clock}]]
puts $report [format "%-32s %10.1f %%" "utilization" [cell_list $out/cts_cells.txt]]
close $report
exec python3 flow/common/cell_report.py --list $out/cts_cells.txt >> $out/cts.rpt

release_port_names [ord::get_db_block]
write_db $out/cts.odb

sta::redirect_string_begin
report_clock_skew
report_clock_latency
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set paths [open $out/cts_timing.rpt w]
puts $paths [sta::redirect_string_end]
close $paths
