source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/hold_groups.tcl
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)
set_thread_count $threads

read_db $build/scan.odb
read_corner_liberty $corners $repair_vts $macros
read_sdc $sdc_func
source $kit_dir/setRC.tcl
source flow/bank/rc_fit.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $kit_dont_use_repair
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# PORT BUFFERS
# The scan enable is under case analysis, which buffer_ports and repair_design skip. It is released
# here so that its port gets a buffer and its 3,500 loads a tree, and set again with the SDC below.
unset_case_analysis [get_ports $test_enable]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced apart from the registers.
# Their clock pins are taken off the net for the build and joined to the register tree after it.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        lappend macro_pins [list $inst $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

source [file dirname [info script]]/../common/gate_split.tcl

# CLOCK TREE
# Dummy loads are left out, because the tree builder picks an inverter with no layout in this
# database for them (CTS-0118).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -dont_use_dummy_load \
    -repair_clock_nets

# PORT FLOP LATENCY
# The port flops hang on the ungated clock ahead of the root gate, and the tree builder delays that
# branch by a chain of buffers until it matches the deepest gated registers, about 60 ps after the
# mean at SS. Their input hold then asked for two buffers a port and their scan hops for more. The
# chain is shortened, one buffer at a time, until the port flops' mean is port_flop_lead ahead of
# the registers' mean.
proc net_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc ungated_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [net_loads $net] {
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc sink_mean {sinks corner} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach iterm $sinks {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times clk $corner]} continue
        set total [expr {$total + [sta::time_sta_ui [dict get $times clk $corner]]}]
        incr count
    }
    return [expr {$total / $count}]
}

# A delay buffer's loads go to its input net, and the buffer and its output net are removed.
proc remove_delay_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [net_loads $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

set clock_net [[$block findBTerm clk] getNet]
set port_chain {}
foreach iterm [net_loads $clock_net] {
    set net $clock_net
    set inst [$iterm getInst]
    while {[string match delaybuf_* [$inst getName]]} {
        lappend port_chain $inst
        set net [[$inst findITerm Y] getNet]
        set loads [net_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
    }
    if {[llength $port_chain]} break
}
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
set port_flops [ungated_sinks $clock_net]
set chain_before [llength $port_chain]
set port_mean_before [sink_mean $port_flops SS]
while {[llength $port_chain]} {
    if {[sink_mean $port_flops SS] <= [mean_clock_arrival clk SS] - $port_flop_lead} break
    set inst [lindex $port_chain end]
    set port_chain [lrange $port_chain 0 end-1]
    remove_delay_buffer $inst
}

# The output registers sit behind gates that the tree builder delays in the same way, and after the
# cut above they ran 61 ps after the mean at SS, over the port skew limit of 52 ps (run R8). Delay
# buffers that clock output registers and nothing else are taken out, those over the most
# registers first, until the output registers' mean is at most output_register_late after the mean.
proc clock_delay_buffers {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        if {[string match delaybuf_* [$driver getName]]} { lappend found $driver }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set pin [$driver findITerm $input]
        if {$pin eq "NULL"} break
        set net [$pin getNet]
    }
    return $found
}

proc port_driver {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
}

set output_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    set driver [port_driver [$bterm getNet]]
    if {$driver ne "" && [regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} { lappend output_registers $driver }
}
set output_sinks [lmap inst [lsort -unique $output_registers] {$inst findITerm CLK}]
if {![llength $output_sinks]} { error "no output register found behind the output ports" }
set below [dict create]
set below_outputs [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    foreach buffer [clock_delay_buffers [$inst findITerm CLK]] { dict incr below [$buffer getName] }
}
foreach iterm $output_sinks {
    foreach buffer [clock_delay_buffers $iterm] { dict incr below_outputs [$buffer getName] }
}
set exclusive {}
dict for {name count} $below_outputs {
    if {[dict get $below $name] == $count} { lappend exclusive [list $name $count] }
}
set exclusive [lmap entry [lsort -integer -decreasing -index 1 $exclusive] {lindex $entry 0}]
set output_mean_before [sink_mean $output_sinks SS]
set output_removed 0
foreach name $exclusive {
    if {[sink_mean $output_sinks SS] <= [mean_clock_arrival clk SS] + $output_register_late} break
    set inst [$block findInst $name]
    remove_delay_buffer $inst
    incr output_removed
}
set output_report [format "output registers %d, %d delay buffers taken out, mean %.1f ps at SS (was %.1f), registers %.1f ps" \
    [llength $output_sinks] $output_removed [sink_mean $output_sinks SS] $output_mean_before [mean_clock_arrival clk SS]]
puts $output_report

set port_report [format "port flops %d, delay chain %d of %d buffers kept, mean %.1f ps at SS (was %.1f), registers %.1f ps" \
    [llength $port_flops] [llength $port_chain] $chain_before [sink_mean $port_flops SS] $port_mean_before \
    [mean_clock_arrival clk SS]]
puts $port_report

# The macros' clock is the root gate's output, so each macro gets a buffer of its own by its clock
# pins, fed from the part of the tree between that gate and the leaf gates. The feed is the net whose
# arrival at SS is nearest the registers' mean less the macro lead, nearer drivers first, so the
# macros are clocked somewhat ahead of the registers around them. That keeps their 50 ps input hold
# from asking for hundreds of hold buffers, and their 218 ps read still lands well after the edge.
proc gated_tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_arrival {iterm corner} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk SS] - $macro_clock_lead}]
set dbu [$block getDbUnitsPerMicron]
set feeds [dict create]
foreach entry $macro_pins {
    lassign $entry inst pin root_name
    if {![dict exists $feeds $root_name]} {
        set candidates {}
        foreach net [gated_tree_nets [$block findNet $root_name]] {
            set driver [net_driver $net]
            if {$driver eq ""} continue
            lappend candidates [list $net $driver [pin_arrival $driver SS]]
        }
        dict set feeds $root_name $candidates
    }
    lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
    dict lappend macro_groups [$inst getName] [list $pin $root_name $pin_x $pin_y]
}
set feed_report {}
set count 0
dict for {name pins} $macro_groups {
    set inst [$block findInst $name]
    lassign [lindex $pins 0] pin root_name pin_x pin_y
    set box [$inst getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set x [expr {$pin_x + $side * ($macro_halo + 0.5) * $dbu}]
    set best ""
    foreach candidate [dict get $feeds $root_name] {
        lassign $candidate net driver arrival
        lassign [$driver getAvgXY] found x0 y0
        set cost [expr {abs($arrival - $target) + $macro_feed_ps_per_um * (abs($x0 - $x) + abs($y0 - $pin_y)) / $dbu}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
    }
    set feed [lindex $best 1]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_macro_$count]
    $buffer setLocation [expr {int($x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block clknet_macro_$count]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    foreach entry $pins {
        [$inst findITerm [lindex $entry 0]] connect $clock_net
    }
    lappend feed_report [format "%s on %s (%.1f ps at SS, target %.1f)" $name [$feed getName] [lindex $best 2] $target]
    incr count
}
global_connect

# USEFUL SKEW
# Registers whose input path is longer than the cycle while their own outputs have slack are
# clocked one buffer late. The tree builder ignores set_clock_latency on pins, so the buffer is
# put on each leaf net that feeds them, and kept from resizing.
set skewed {}
foreach inst [$block getInsts] {
    if {![regexp $useful_skew_registers [$inst getName]]} continue
    dict lappend skewed [[[$inst findITerm CLK] getNet] getName] [$inst findITerm CLK]
}
estimate_parasitics -placement
set count 0
dict for {leaf iterms} $skewed {
    set x 0.0
    set y 0.0
    set pins {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double($dbu) / [llength $iterms]}]
        set y [expr {$y + $pin_y / double($dbu) / [llength $iterms]}]
        lappend pins [sta::find_pin [[$iterm getInst] getName]/CLK]
    }
    insert_buffer -buffer_cell $useful_skew_buffer -net [get_nets $leaf] -load_pins $pins \
        -location [list $x $y] -buffer_name clkbuf_skew_$count -net_name clknet_skew_$count
    incr count
}
foreach inst [$block getInsts] {
    if {[string match clkbuf_skew_* [$inst getName]]} {
        [[$inst findITerm Y] getNet] setSigType CLOCK
        set_dont_touch [get_cells [$inst getName]]
        lappend feed_report "useful skew [$inst getName] on [[[$inst findITerm A] getNet] getName]"
    }
}
set cells_tree [llength [$block getInsts]]

source [file dirname [info script]]/scan_order.tcl

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival, so the SDC is read again on the finished tree.
read_sdc $sdc_func
estimate_parasitics -placement
set report [open $build/cts.rpt w]
puts $report $port_report
puts $report $output_report
puts $report $scan_order_report
foreach line $feed_report {
    puts $report "macro clock $line"
}
puts $report [format "register mean arrival %47s SS %6.1f ps   FF %6.1f ps" "" \
    [mean_clock_arrival clk SS] [mean_clock_arrival clk FF]]
foreach entry [lsort -unique [lmap entry $macro_pins {lindex $entry 0}]] {
    puts $report [format "macro clock arrival %-50s SS %6.1f ps   FF %6.1f ps" [$entry getName] \
        [pin_arrival [$entry findITerm rclk] SS] [pin_arrival [$entry findITerm rclk] FF]]
}
puts $report "before repair"
corner_summary $report $corners
hold_groups $report $corners $hold_margin

# TIMING REPAIR
repair_timing -setup -repair_tns 100
repair_hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
puts $report "after repair"
corner_summary $report $corners
hold_groups $report $corners $hold_margin
cell_classes $report
set cells_after [llength [$block getInsts]]
puts $report [format "%-24s %10d" "cells added by the tree" [expr {$cells_tree - $cells_before}]]
puts $report [format "%-24s %10d" "cells added by repair" [expr {$cells_after - $cells_tree}]]
puts $report [format "%-24s %10.1f %%" "utilization" [cell_list $build/cts_cells.txt]]
close $report
exec python3 [file dirname [info script]]/../common/cell_report.py --list --slvt-limit $slvt_limit \
    $build/cts_cells.txt >> $build/cts.rpt

set paths $build/cts_timing.rpt
report_clock_skew > $paths
report_clock_latency >> $paths
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

write_db $build/cts.odb
