source flow/common/platform.tcl
source $::env(LEVEL_SETTINGS)
set out $::env(BUILD_DIR)
read_db $out/floorplan.odb
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the spine and the channels. M7 straps run over the whole core and
# reach down to the banks' M6 pins. M8 and M9 carry the supply from the bumps at a 10 um pitch,
# so every 16 um pad covers at least one strap of its own rail.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.48 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.12 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
define_pdn_grid -name bank -macro -cells rop_bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $out/pdn.odb

# BUMPS
# Feed points for static IR: one VDD and one VSS lattice at a 50 um pitch, offset by half a
# pitch in both axes, each bump a 16 um pad. Every M9 strap of the pad's rail under the pad gets
# points along its length under the pad.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pitch 50.0
set pad 16.0
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape xMax]] \
        [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape yMax]]]
    }
  }
}
set sources [open $out/power_sources.txt w]
foreach {net_name shift} {VDD 0.0 VSS 0.5} {
  set x0 [expr {fmod($die_width / 2 + $shift * $pitch, $pitch)}]
  set y0 [expr {fmod($die_height / 2 + $shift * $pitch, $pitch)}]
  set points {}
  for {set x $x0} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y < $die_height} {set y [expr {$y + $pitch}]} {
      if {$x - $pad / 2 < 0 || $x + $pad / 2 > $die_width || $y - $pad / 2 < 0 || $y + $pad / 2 > $die_height} continue
      foreach strap [dict get $straps $net_name] {
        lassign $strap x_min x_max y_min y_max
        set strap_x [expr {($x_min + $x_max) / 2}]
        if {abs($strap_x - $x) > $pad / 2} continue
        for {set point_y [expr {$y - $pad / 2 + 1.0}]} {$point_y <= $y + $pad / 2 - 1.0} {set point_y [expr {$point_y + 3.5}]} {
          if {$point_y < $y_min || $point_y > $y_max} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name feed points: [llength $points]"
}
close $sources
