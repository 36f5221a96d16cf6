# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Scan shift: every scan flop takes its scan input, and the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only. They lie inside the bank partition and are seen
# here only when the levels are timed flat.
set typical_only [get_lib_cells -quiet */fakeregfile_*]
if {[llength $typical_only] > 0} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n quad0_valid quad0_data[*] quad1_valid quad1_data[*] resolve_ready scan_en test_mode scan_in[*]}]
set outputs [get_ports {quad0_ready quad1_ready resolve_valid resolve_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET SYNCHRONIZER
# test_mode selects rst_n around the synchronizer, whose first stage feeds only its second and is off
# the chains, so a hold miss there reaches no register that shift or capture reads (make
# prove-reset-bypass proves the bypass). The path from rst_n through the bypass keeps its checks.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset.u_reset_sync.first_q$_DFF_P_/D}]
