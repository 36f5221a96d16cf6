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
set zone_west [expr {$spine_center - $pin_zone / 2}]
set zone_east [expr {$spine_center + $pin_zone / 2}]
set_io_pin_constraint -pin_names $north_port_list -region top:$zone_west-$zone_east
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:$zone_west-$zone_east
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance $pin_tracks -min_distance_in_tracks

write_db $out/floorplan.odb
