# Clock of the bad clock tree case

create_clock -name clk_core -period 7.299 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
