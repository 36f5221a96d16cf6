source [file dirname [info script]]/../common/platform.tcl
source $::env(LEVEL_SETTINGS)
set build $::env(BUILD_DIR)

read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# Straps alternate VDD and VSS at one spacing, in an odd count centred on the outline, so the grid is
# the same in all four orientations of the bank and meets the top's straps in each copy.
proc strap_offsets {length spacing strap_width} {
    set count [expr {int(floor(($length - $spacing) / $spacing)) + 1}]
    if {$count % 2 == 0} { incr count -1 }
    set first [expr {$length / 2.0 - ($count - 1) / 2 * $spacing - $strap_width / 2.0}]
    return [list [format %.3f $first] [expr {($count + 1) / 2}] [format %.3f [expr {$first + $spacing}]] \
        [expr {($count - 1) / 2}]]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps stand twice as dense as M6, since cells at the macro columns drew up to 4.8 mV over
# their M2 rails from straps 2.7 um away (run R2).
foreach layer {M5 M6} length [list $width $height] strap_width [list $strap_m5_width $strap_m6_width] \
    spacing [list $strap_m5_spacing $strap_spacing] {
    lassign [strap_offsets $length $spacing $strap_width] power_offset power_count ground_offset ground_count
    set pitch [expr {2 * $spacing}]
    add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $pitch -offset $power_offset \
        -number_of_straps $power_count -nets VDD
    add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $pitch -offset $ground_offset \
        -number_of_straps $ground_count -nets VSS
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars across their width. Each macro draws about 9 mA, so its bars
# get M5 straps of their own at a fine pitch, which replace the core straps over it and meet the
# M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
