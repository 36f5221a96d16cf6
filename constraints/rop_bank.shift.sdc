# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Scan shift holds the enable high, so only the chains and the clock gates' test enables are timed.
set_case_analysis 1 [get_ports scan_en]
# Scan shift runs with the test bypasses selected.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SPINE INPUTS
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set spine_inputs [get_ports {frag_* rreq_* cfg_* wake rst_n}]
set_input_delay {*}$spine -max 5000 $spine_inputs
# The hold budget allows for a spine launch up to 18 ps ahead of the port flops and the
# timing views' 10 ps of error against flat timing.
set input_hold_budget -28
set_input_delay {*}$spine -min $input_hold_budget $spine_inputs

# SPINE OUTPUTS
set spine_outputs [get_ports {credit_* rrsp_*}]
set_output_delay {*}$spine -max 5000 $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs

# SCAN CHAINS
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$spine -max 5000 $test_inputs
set_input_delay {*}$spine -min $input_hold_budget $test_inputs
set_output_delay {*}$spine -max 5000 [get_ports scan_out*]
set_output_delay {*}$spine -min 0 [get_ports scan_out*]
