# DESIGN
set design mielec_rop
set macros {}
set wrappers {rop_clock_gate}
set blackboxes [concat rop_bank ICGx1_ASAP7_75t_R $wrappers]
set test_enable scan_en
set sdc_func constraints/mielec_rop.func.sdc
set sdc_shift constraints/mielec_rop.shift.sdc

# SYNTHESIS
set flop_vt LVT
set map_vts {LVT RVT}
set clock_period 1041.7
set clock_gate_min_flops 4
# Every register keeps its own flop. Merging equal flops left the colour dividers one divisor
# copy (234 registers the RTL check could not pair, run T3) and folded the four banks' wire
# stations into one set of flops that drove all four banks (bank pins at up to 628 ps of slew).
set keep_registers {*}
set keep_constant_registers 1          ;# a register of constant input stays a flop

# FLOORPLAN
set core_inset 1.08                     ;# 4 rows, and half an odd number of M4 pitches
set bank_halo 1.08
set channel_limit 12.0
set pin_tracks 3                         ;# pin spacing on M5 and M7
set pin_layers {M5 M7}
set north_ports {quad0_* quad1_* clk}
set south_ports {resolve_* rst_n scan_* test_mode}
set tap_distance 25

# PLACEMENT
set repair_vts {LVT RVT SLVT}
set place_density 0.60
set pin_band_height 8.64                ;# 32 rows under the north pins
set pin_band_density 40                 ;# percent, so that the pins' via stacks land on open rows
set threads 4
set scan_exclude {u_reset.u_reset_sync.*}   ;# the synchronizer stays off the chains
set scan_chains 8

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
