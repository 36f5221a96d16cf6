# CLOCK
create_clock -name clk -period 1041.7 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# quad ports
set quad_inputs [get_ports {quad0_valid quad0_data[*] quad1_valid quad1_data[*]}]
set_input_delay {*}$outside -max 520 $quad_inputs
set_input_delay {*}$outside -min 0 $quad_inputs
set_output_delay {*}$outside -max 520 [get_ports {quad0_ready quad1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {quad0_ready quad1_ready}]

# resolve port
set_input_delay {*}$outside -max 470 [get_ports resolve_ready]
set_input_delay {*}$outside -min 0 [get_ports resolve_ready]
set_output_delay {*}$outside -max 470 [get_ports {resolve_valid resolve_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {resolve_valid resolve_data[*]}]

# test ports
set_input_delay {*}$outside -max 520 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 520 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous to clk and enters only the two-flop synchronizer, which samples either
# edge safely. Its wire is bounded to the ports' 520 ps from the pin, with no clock latency.
set_max_delay 520 -ignore_clock_latency -from [get_ports rst_n]
# A hold check has no meaning for an input without a clock relation at the synchronizer.
set_false_path -hold -from [get_ports rst_n]
