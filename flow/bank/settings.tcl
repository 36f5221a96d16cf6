# DESIGN
set design rop_bank
set macros {fakeregfile_128x64 fakeregfile_64x64}
set wrappers {rop_clock_gate}                ;# mapped onto kit cells by flow/common/clock_gate_map.v
set blackboxes [concat $macros ICGx1_ASAP7_75t_R $wrappers]
set test_enable scan_en
set sdc_func constraints/rop_bank.func.sdc

# SYNTHESIS
set flop_vt LVT
set map_vts {LVT RVT}
set clock_period 1041.7
set clock_gate_min_flops 4

# FLOORPLAN
set utilization 0.53
set growth 1.2
set aspect 1.6
set aspect_tolerance 0.02
set core_inset 1.08                     ;# 20 sites, 4 rows
set outline_step_x 2.16                 ;# row site 0.054, M5 0.048, M3 0.036
set outline_step_y 8.64                 ;# row 0.27, M6 0.064, M4 0.048
set macro_step_x 0.432                  ;# site and M5 pitch
set macro_step_y 2.16                   ;# row and M4 pitch
set macro_halo 2.0
set macro_gap_y 2.16
set channel_width 15.0
set lane_pattern {lane[^0-9]*([0-9]+)}    ;# lane number in a macro's hierarchical name
set pin_layer M4
set pin_pitch 0.096                     ;# two M4 tracks
set pin_length 0.192
set pin_edge_margin 1.08
set pin_lane_groups {rrsp_ credit_ frag_}
set pin_north_shared {cfg_ wake rst_n}
set pin_south_shared {rreq_ scan_ test_}
set tap_distance 25

# POWER GRID
set strap_m5_width 0.12
set strap_m6_width 0.288
set strap_spacing 2.7                   ;# between M6 straps of alternate nets
set strap_m5_spacing 1.35               ;# between M5 straps of alternate nets
set macro_strap_width 0.12
set macro_strap_pitch 1.08               ;# per net, VDD and VSS alternate
set macro_strap_offset 0.3

# PLACEMENT
set repair_vts {LVT RVT SLVT}
set place_density 0.62
set slvt_limit 0.32
set threads 8
set scan_exclude {}

# SCAN CHAINS
set scan_band_height 2.7                ;# serpentine band, ten rows
set scan_order_window 96                ;# flops walked again by clock arrival after the tree
set scan_out_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE AND REPAIR
set corners {SS FF}
set clock_wire_layer M5
set cts_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set macro_clock_pins {rclk wclk}
set gate_split_limit 64                  ;# registers a clock gate may drive, 0 leaves them whole
set macro_clock_lead 130                ;# ps at SS, feed of a macro's clock buffer before the register mean
set macro_feed_ps_per_um 0.5            ;# weight of distance against arrival when choosing the feed
set useful_skew_registers {u_lane\.l5_reveal\\?\[}   ;# launched by the revealage multiply, twenty cells deep
set useful_skew_buffer BUFx4_ASAP7_75t_L
set port_flop_lead 15                   ;# ps at SS, port flops ahead of the registers' mean
set output_register_late 20             ;# ps at SS, output registers after it at most
set hold_margin 10                      ;# ps beyond the hold uncertainty, for the port flops and flat timing

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set route_adjustment 0.25

# FLAVOUR SWAP ON THE ROUTED LAYOUT
set eco_setup_margin 5                  ;# ps at SS on the extracted routes

# FILL AND VIEWS
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set gds_allow_empty {fakeregfile_.*}    ;# the macros have no layout
set view_corners {SS TT FF}
