# Clock of the top's timing views. No driving cell and no port delays, because the chip's own
# constraints supply both and the model must not count them twice.
create_clock -name clk -period 1041.7 [get_ports clk]
set_propagated_clock [get_clocks clk]
