name,figure,value
mielec_rop,bench_cycles,7946
mielec_rop,bench_fragments_per_clock,7.9948
mielec_rop,bench_idle_end_ns,3334.4
mielec_rop,bench_idle_start_ns,208.4
mielec_rop,bench_load_end_ns,4473.31
mielec_rop,bench_load_start_ns,2872.79
mielec_rop,bench_resolve_cycles,1024
mielec_rop,bench_resolve_latency_bank0,11
mielec_rop,bench_resolve_latency_bank1,11
mielec_rop,bench_resolve_latency_bank2,11
mielec_rop,bench_resolve_latency_bank3,11
mielec_rop,bench_resolve_latency_edges,11
mielec_rop,cell_area_um2,6654.91
mielec_rop,core_area_um2,60631.9
mielec_rop,die_area_um2,61705.2
mielec_rop,excepted_endpoints,5
mielec_rop,exceptions,7
mielec_rop,hold_slack_ns,0.009997
mielec_rop,max_delays_ns,0.52
mielec_rop,period_ns,1.0417
mielec_rop,power_mw,228.406
mielec_rop,setup_slack_ns,0.017847
mielec_rop,synth_cells,38077
mielec_rop,timed_endpoints,33185
mielec_rop,wire_length_um,508028
rop_bank,bench_cycles,7946
rop_bank,bench_fragments_per_clock,7.9948
rop_bank,bench_idle_end_ns,3334.4
rop_bank,bench_idle_start_ns,208.4
rop_bank,bench_load_end_ns,4473.31
rop_bank,bench_load_start_ns,2872.79
rop_bank,bench_resolve_cycles,1024
rop_bank,bench_resolve_latency_bank0,11
rop_bank,bench_resolve_latency_bank1,11
rop_bank,bench_resolve_latency_bank2,11
rop_bank,bench_resolve_latency_bank3,11
rop_bank,bench_resolve_latency_edges,11
rop_bank,cell_area_um2,3619.06
rop_bank,core_area_um2,9909.73
rop_bank,die_area_um2,10357.6
rop_bank,excepted_endpoints,0
rop_bank,exceptions,4
rop_bank,hold_slack_ns,0.007199
rop_bank,period_ns,1.0417
rop_bank,power_mw,53.2048
rop_bank,setup_slack_ns,0.001862
rop_bank,synth_cells,18943
rop_bank,timed_endpoints,15804
rop_bank,wire_length_um,133456
