source flow/common/platform.tcl
set cell_name $::env(CELL)
set clock_pin $::env(CLOCK_PIN)
set period 1000.0

# ABSTRACT
read_lef $kit_tech_lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL"} {
  error "no macro $cell_name in $::env(VIEW_LEF)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "VIEW lef_macro [$master getName] [$master getType] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
foreach mterm [$master getMTerms] {
  puts "VIEW lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
}
set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "VIEW lef_obstructions $layers"

# TIMING MODEL
read_liberty $::env(VIEW_LIBERTY)
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
  error "expected one Liberty cell $cell_name, found [llength $cells]"
}
set cell [lindex $cells 0]
puts "VIEW liberty_cell [get_name [get_property $cell library]] [get_name $cell] [get_property $cell area]"
foreach pin [get_lib_pins */$cell_name/*] {
  puts "VIEW liberty_pin [get_name $pin] [get_property $pin direction]"
}

# report_lib_cell crashes on the clock tree arcs of a timing model, which have no related pin, so the
# arc sets are counted here.
set roles [dict create]
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [string map {" " _} [$arc_set role]]
}
dict for {role count} $roles {
  puts "VIEW arc_count $role $count"
}

# ONE INSTANCE
# The cell is placed once in a netlist whose ports carry its pins, so that the tool times its arcs
# as it would in a chip.
set buses [dict create]
set ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    if {![dict exists $buses $base]} { lappend ports [list $base [$mterm getIoType]] }
    dict lappend buses $base $index
  } else {
    lappend ports [list $name [$mterm getIoType]]
  }
}
set declarations {}
set connections {}
foreach port $ports {
  lassign $port name direction
  set range ""
  if {[dict exists $buses $name]} {
    set bits [dict get $buses $name]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get {INPUT input OUTPUT output INOUT inout} $direction] $range$name;"
  lappend connections ".$name\($name\)"
}
set channel [file tempfile wrapper view_check.v]
puts $channel "module view_check ([join [lmap port $ports {lindex $port 0}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $cell_name u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
file delete $wrapper
link_design view_check

create_clock -name clk -period $period [get_ports $clock_pin]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [all_inputs -no_clocks]
set_output_delay -clock clk 0 [all_outputs]

# ARCS
# With zero port delays the slack gives each arc: the clock-to-output and the setup from the
# period, the hold as it is.
proc worst {label side direction pins expression} {
  set ends [find_timing_paths -path_delay $side $direction $pins]
  if {![llength $ends]} {
    puts "VIEW arc $label none"
    return
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set port [expr {$direction eq "-to" ? [get_property $end endpoint] : [get_property $end startpoint]}]
  puts [format "VIEW arc %s %s %.2f" $label [get_full_name $port] [expr $expression]]
}
worst clock_to_output_max max -to [all_outputs] {$::period - $slack}
worst clock_to_output_min min -to [all_outputs] {$slack}
worst setup max -from [all_inputs -no_clocks] {$::period - $slack}
worst hold min -from [all_inputs -no_clocks] {-$slack}
puts "VIEW done"
