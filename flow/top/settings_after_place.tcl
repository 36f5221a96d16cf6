# SCAN CHAINS
set bank_chain_report build/rop_bank/scan_chains.txt
set scan_band_height 2.7                ;# serpentine band, ten rows

# CLOCK TREE AND REPAIR
set corners {SS FF}
set clock_wire_layer M5
set gate_split_limit 64                  ;# registers a clock gate may drive, 0 leaves them whole
set cts_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set bank_clock_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 16
set cts_cluster_diameter 25              ;# um; a leaf over 70 um reached 128 ps of slew at TT (run T2)
set trunk_rule {-spacing {*2}}          ;# bank trunk and spine delay chain; twice the width breaks M4.W.3 (run T3)
set clock_leaf_reach 35                  ;# um from a tree buffer to its farthest load before a buffer is added
set early_clock_registers {^u_quad_input[01]\.entry_(slots|type)}
set early_clock_lead 30                  ;# ps at SS ahead of the spine mean, inside the port skew limit
set early_clock_buffer BUFx12f_ASAP7_75t_L
set early_buffer_delay 20                ;# ps at SS, a root buffer with its gates as its load
set early_root_groups 4                  ;# root buffers, each for the gates of one stretch of the pins
set quad_port_buffer HB3xp67_ASAP7_75t_R ;# about 30 ps at FF, the quad ports' hold budget
set port_buffer BUFx2_ASAP7_75t_R        ;# at a port that hold repair left bare
set delay_buffer BUFx4_ASAP7_75t_L       ;# ahead of the spine tree, to meet the banks' latency
set delay_chain_limit 40
set bank_latency_report $::env(BANK_LATENCY_REPORT)
set hold_margin 16                      ;# ps beyond the hold uncertainty; extraction read the worst FF hold 6 to 16 ps below the estimate (run T7)
set hold_buffer_percent 30              ;# scan hops included

# ROUTING
set groute_slew_margin 35                ;# percent, estimate to extracted routes; route_fix's two nets read 1.33 and 1.34 times their estimate (run S3)
set groute_setup_margin 20               ;# ps, likewise
set long_input_reach 80                  ;# um, driver to bank input pin; the shortest of run S2's 19 slew misses ran 103 um
set long_input_buffer BUFx4_ASAP7_75t_L  ;# a repeater halfway along such a net
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_threads 10
set droute_end_iter 14                   ;# 7 left 121 markers, still falling (run T4)

# FLAVOUR SWAP ON THE ROUTED LAYOUT
set eco_setup_margin 10                  ;# ps

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set gds_allow_empty {fakeregfile_.*}
set bank_gds $::env(BANK_GDS)
