# pchd functional mode

# Clocks
create_clock -name clk_core -period 7.299 [get_ports clk_core]
create_clock -name clk_fe -period 38.461 [get_ports clk_fe]
set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -setup 1.154 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fe}]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_fe}]
}

# Hold scan shift and the reset bypass off, as in operation
set_case_analysis 0 [get_ports scan_en]
# Hold the reset synchronizers in use, as in operation
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rf_ctrl[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# West edge on clk_fe
set fe_edge [at_mean_arrival clk_fe]
set west_inputs [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$fe_edge -max 17.0 $west_inputs
set_input_delay {*}$fe_edge -min 0.0 $west_inputs
set_output_delay {*}$fe_edge -max 17.0 [get_ports smp_ready]
set_output_delay {*}$fe_edge -min 0.0 [get_ports smp_ready]

# East edge on clk_core
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 2.9 [get_ports blk_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports blk_ready]
set east_outputs [get_ports {blk_data[*] blk_valid}]
set_output_delay {*}$core_edge -max 2.9 $east_outputs
set_output_delay {*}$core_edge -min 0.0 $east_outputs
set_output_delay {*}$core_edge -max 3.6 [get_ports {rf_ctrl[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {rf_ctrl[*]}]

# Reset ports
set reset_ports [get_ports {core_rst_n fe_rst_n}]
# Bound the reset ports by one core period and drop their hold check. They are asserted at any time and reach only
# the reset synchronizers, which release the registers on their own clock.
set_max_delay -ignore_clock_latency 7.299 -from $reset_ports
# The reset ports have no clock to hold against.
set_false_path -hold -from $reset_ports

# Front-end reset request from the packet reader
set queue_ready [get_cells u_pkt_rd.queue_ready*]
set fe_reset_sync [get_cells u_fe_rst.*]
# Bound the core's queue-clear handshake into the front-end reset synchronizer by one core period. It asserts the
# clk_fe reset asynchronously and is released through that synchronizer.
set_max_delay -ignore_clock_latency 7.299 -from $queue_ready -to $fe_reset_sync
# The handshake crosses to clk_fe, which has no fixed phase to hold against.
set_false_path -hold -from $queue_ready -to $fe_reset_sync

# Buffer full toggles into clk_core
set full_toggles [get_cells u_fe_if.buf_full*]
set full_sync [get_cells u_pkt_rd.u_full_sync*.meta*]
# Bound each full toggle to its synchronizer's first stage by one core period. The toggles change at most once a
# packet and are sampled by two-stage synchronizers, so only their latency is bounded.
set_max_delay -ignore_clock_latency 7.299 -from $full_toggles -to $full_sync
# The synchronizer's first stage may sample the toggle at any phase.
set_false_path -hold -from $full_toggles -to $full_sync

# Buffer free toggles into clk_fe
set free_toggles [get_cells u_pkt_rd.buf_free*]
set free_sync [get_cells u_fe_if.u_free_sync*.meta*]
# Bound each free toggle to its synchronizer's first stage by one core period, for the same reason as the full
# toggles.
set_max_delay -ignore_clock_latency 7.299 -from $free_toggles -to $free_sync
# The synchronizer's first stage may sample the toggle at any phase.
set_false_path -hold -from $free_toggles -to $free_sync

# Scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# Bound the scan ports like asynchronous ports in operation. scan_en is 0, so the chains carry no function here,
# and these ports have a budget only in shift mode.
set_max_delay -ignore_clock_latency 7.299 -from $scan_inputs
# The scan inputs have no clock to hold against in operation.
set_false_path -hold -from $scan_inputs
# Bound the scan outputs in the same way, since nothing samples them in operation.
set_max_delay -ignore_clock_latency 7.299 -to $scan_outputs
# Nothing samples the scan outputs in operation, so they have no hold to keep.
set_false_path -hold -to $scan_outputs
