# Constraints of one_unconstrained.v: every input and q_timed are constrained, q_free is not
create_clock -name clk -period 7.3 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports {rst_n d}]
set_output_delay -clock clk 1.0 [get_ports q_timed]
