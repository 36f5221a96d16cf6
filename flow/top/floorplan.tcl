source flow/common/platform.tcl
source $::env(LEVEL_SETTINGS)
set out $::env(BUILD_DIR)
set views $::env(BANK_VIEW_DIR)

read_lef $kit_tech_lef
foreach lef [kit_lefs {LVT RVT SLVT}] {
  read_lef $lef
}
read_lef $views/rop_bank.lef
foreach lib [concat [kit_liberty SS $repair_vts] [list $views/rop_bank_SS.lib]] {
  read_liberty $lib
}
read_verilog $out/synth.v
link_design $design
read_sdc $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

# GRIDS
set row_height $kit_row_height
set site_width $kit_site_width
set m4_pitch [um [[$tech findLayer M4] getPitchY]]
set m5_pitch [um [[$tech findLayer M5] getPitchX]]
set m7_pitch [um [[$tech findLayer M7] getPitchX]]

# BANK OUTLINE
set bank_master [$db findMaster rop_bank]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# SPINE WIDTH
# The north pins sit on M5 and M7 over the spine, with no straps there.
set north_port_list [get_ports $north_ports]
set pins_per_um [expr {1.0 / ($pin_tracks * $m5_pitch) + 1.0 / ($pin_tracks * $m7_pitch)}]
set zone_grid [expr {$pin_tracks * $m7_pitch}]
while {abs($zone_grid / ($pin_tracks * $m5_pitch) - round($zone_grid / ($pin_tracks * $m5_pitch))) > 1e-6} {
  set zone_grid [expr {$zone_grid + $pin_tracks * $m7_pitch}]
}
set pin_zone [snap_up [expr {[llength $north_port_list] / $pins_per_um}] $zone_grid]
set spine_width [expr {$pin_zone + 2 * $bank_halo}]

# DIE
# A margin of four rows on every side keeps the straps of the core out of the pin zones.
set margin $core_inset
set core_width [snap_up [expr {2 * $bank_width + $spine_width}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]
# The channel between the north and south banks of a side is the largest on the row and M4
# grids that stays within 12 um.
set die_height [snap_down [expr {2 * $bank_height + $channel_limit + 2 * $margin}] $row_height]
set south_y $margin
set north_y [snap_down [expr {$die_height - $margin - $bank_height}] $m4_pitch]
set channel [expr {$north_y - $south_y - $bank_height}]
while {$channel > $channel_limit} {
  set die_height [expr {$die_height - $row_height}]
  set north_y [snap_down [expr {$die_height - $margin - $bank_height}] $m4_pitch]
  set channel [expr {$north_y - $south_y - $bank_height}]
}
puts [format "floorplan: bank %.3f x %.3f, pin zone %.3f, spine %.3f, channel %.3f, die %.3f x %.3f" \
  $bank_width $bank_height $pin_zone $spine_width $channel $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# BANKS
# Every port edge faces the spine. The flipped copies in the south sit with their flipped edge
# on the M4 grid: the south margin is an odd multiple of half an M4 pitch.
set spine_west [expr {$margin + $bank_width}]
set spine_east [expr {$spine_west + $spine_width}]
set spine_center [expr {($spine_west + $spine_east) / 2}]
set placement {
  ne {R0   east north}
  se {MX   east south}
  nw {MY   west north}
  sw {R180 west south}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_bank"} continue
  set name [$inst getName]
  if {![regexp {_(ne|se|nw|sw)$} $name -> corner]} {
    error "bank instance $name has no corner in its name"
  }
  lassign [dict get $placement $corner] orientation side row
  set x [expr {$side eq "east" ? $spine_east : $margin}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %s %s at %.3f %.3f" $name $orientation [um [$box xMin]] [um [$box yMin]]]
}

# ROWS AND TAPS
# Rows stop one halo short of every bank, which leaves room for pin access at the port edges.
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# CHANNELS
# The channels between the north and south banks carry wires and straps only, so the rows that
# cross them are cut back to the spine.
set dbu [$block getDbUnitsPerMicron]
set channel_bottom [expr {round(($south_y + $bank_height) * $dbu)}]
set channel_top [expr {round($north_y * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set row_west [expr {round(ceil(($spine_west + $bank_halo) / $site_width - 1e-9) * $site_dbu)}]
set row_east [expr {round(floor(($spine_east - $bank_halo) / $site_width + 1e-9) * $site_dbu)}]
set spine_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $channel_bottom || [$box yMin] >= $channel_top} continue
  dict set spine_rows [$box yMin] [list [$row getName] [$row getSite] [$row getOrient]]
  odb::dbRow_destroy $row
}
dict for {y row} $spine_rows {
  lassign $row name site orient
  odb::dbRow_create $block $name $site $row_west $y $orient HORIZONTAL \
    [expr {($row_east - $row_west) / $site_dbu}] $site_dbu
}
# The spine takes the bank's tap cell. Sign-off's well check counts a tap only if the top places its
# master, so with the RVT tap here it found the banks' LVT taps nowhere and reported 1,580 bank wells
# untapped (run T3); the two taps have the same size and only supply pins.
set tap_master [kit_cell TAPCELL $flop_vt]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# PINS
# Quad ports and clk on the north edge over the spine, the resolve and test ports on the south.
# Every port takes the edge, layer and x of the committed pin plan, which flow/top/pin_plan.tcl
# writes from a placed top, so that a rebuild keeps the pins where chip integration has them.
set zone_west [expr {$spine_center - $pin_zone / 2}]
set zone_east [expr {$spine_center + $pin_zone / 2}]
set plan_file $::env(PIN_PLAN)
set plan_errors {}
proc plan_error {message} {
  lappend ::plan_errors $message
  puts "pin plan: $message"
}

set plan [dict create]
set source [open $plan_file]
set line_number 0
while {[gets $source line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\s+(north|south)\s+(\S+)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> name edge layer x]} {
    plan_error "line $line_number of $plan_file cannot be read: $line"
  } elseif {[dict exists $plan $name]} {
    plan_error "$name stands twice in $plan_file"
  } else {
    dict set plan $name [list $edge $layer $x]
  }
}
close $source

set netlist_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lappend netlist_ports $name
  if {![dict exists $plan $name]} { plan_error "port $name of the netlist is missing from $plan_file" }
}
set layer_tracks [dict create]
set pin_sizes [dict create]
foreach layer_name $pin_layers {
  set layer [$tech findLayer $layer_name]
  foreach x [[$block findTrackGrid $layer] getGridX] {
    dict set layer_tracks $layer_name $x 1
  }
  # Minimum width, and the length that meets the minimum area
  set width [um [$layer getWidth]]
  dict set pin_sizes $layer_name [list $width [expr {ceil([$layer getArea] / $width / 0.001 - 1e-6) * 0.001}]]
}
set taken [dict create]
dict for {name entry} $plan {
  lassign $entry edge layer x
  if {$name ni $netlist_ports} {
    plan_error "$plan_file names port $name, which the netlist lacks"
    continue
  }
  set wanted {}
  foreach side {north south} patterns [list $north_ports $south_ports] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend wanted $side; break }
    }
  }
  if {[llength $wanted] != 1} {
    plan_error "$name matches [llength $wanted] of the north and south port lists"
  } elseif {$edge ne $wanted} {
    plan_error "$name is on the $edge edge in $plan_file, its port list puts it on the $wanted edge"
  } elseif {$layer ni $pin_layers} {
    plan_error "$name is on $layer, pins go on [join $pin_layers { or }]"
  } elseif {![dict exists $layer_tracks $layer [expr {round($x * $dbu)}]]} {
    plan_error "$name at $x um is off the $layer tracks"
  } elseif {$x - [lindex [dict get $pin_sizes $layer] 0] / 2 < $zone_west - 1e-6
      || $x + [lindex [dict get $pin_sizes $layer] 0] / 2 > $zone_east + 1e-6} {
    plan_error [format "%s at %s um is outside the pin zone, %.3f to %.3f um" $name $x $zone_west $zone_east]
  } else {
    dict lappend taken "$edge $layer" [list [expr {round($x * $dbu)}] $name]
  }
}
dict for {key pins} $taken {
  lassign $key edge layer
  set spacing [expr {$pin_tracks * [[$tech findLayer $layer] getPitchX]}]
  set pins [lsort -integer -index 0 $pins]
  foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
    if {[lindex $right 0] - [lindex $left 0] < $spacing} {
      plan_error [format "%s and %s stand %.3f um apart on %s, closer than %d tracks" \
        [lindex $left 1] [lindex $right 1] [um [expr {[lindex $right 0] - [lindex $left 0]}]] $layer $pin_tracks]
    }
  }
}
if {[llength $plan_errors]} {
  set faults [expr {[llength $plan_errors] == 1 ? "fault" : "[llength $plan_errors] faults"}]
  error "pin plan: no pin placed, for the $faults above in $plan_file"
}

dict for {name entry} $plan {
  lassign $entry edge layer x
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$edge eq "north" ? $die_height : 0}]] \
    -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  if {[$box xMin] + [$box xMax] != 2 * round($x * $dbu) || [[$box getTechLayer] getName] ne $layer} {
    error "pin plan: $name was placed at [um [expr {([$box xMin] + [$box xMax]) / 2}]] um, the plan says $x um on $layer"
  }
}
puts "pin plan: [dict size $plan] pins placed from $plan_file"

write_db $out/floorplan.odb
