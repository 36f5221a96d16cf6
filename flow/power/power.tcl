source [file dirname [info script]]/../common/platform.tcl
set out $::env(POWER_OUT)

# TYPICAL CORNER
foreach lib [concat [kit_liberty TT {LVT RVT SLVT}] [macro_liberty {fakeregfile_128x64 fakeregfile_64x64}]] {
    read_liberty $lib
}

# BOTH LEVELS
read_verilog $::env(POWER_BANK_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design mielec_rop
read_sdc $::env(POWER_SDC)

# PARASITICS
# The bank's file serves each of its four copies.
if {$::env(POWER_TOP_SPEF) ne ""} {
    read_spef $::env(POWER_TOP_SPEF)
    foreach bank [get_cells -filter "ref_name == rop_bank" *] {
        read_spef -path [get_full_name $bank] $::env(POWER_BANK_SPEF)
    }
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation -report_unannotated > $out.annotation.txt

# CLOCK PIN ACTIVITY
# Pins on the free-running clock net take their activity from the clock definition, which the
# trace's clock period has to match. Every other clock pin must take it from the trace.
set origins [dict create vcd 0 clock 0 other 0]
set report [open $out.clock_pins.txt w]
foreach pin [get_pins -hierarchical */CLK] {
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ni {vcd clock}} {
        set origin other
    }
    dict incr origins $origin
    puts $report "[get_full_name $pin] $origin"
}
close $report
puts "clock pins from trace [dict get $origins vcd], from clock [dict get $origins clock],\
    without activity [dict get $origins other]"

# POWER
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
report_power -digits 6 -format json > $out.total.json
report_power -digits 6 -format json -instances $macros > $out.macros.json
