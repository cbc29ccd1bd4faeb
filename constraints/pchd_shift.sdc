# pchd scan shift mode

# Clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_fe -period 50.0 [get_ports clk_fe]
set_clock_uncertainty -setup 1.5 [get_clocks {clk_core clk_fe}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fe}]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_fe}]
}

# Hold scan shift on, with every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Hold the reset synchronizers bypassed, so that the reset ports reach the registers directly
set_case_analysis 1 [get_ports test_mode]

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

# Tester clock edges
set fe_edge [at_mean_arrival clk_fe]
set core_edge [at_mean_arrival clk_core]

# Scan chain 7 on clk_fe
set_input_delay {*}$fe_edge -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fe_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fe_edge -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fe_edge -min 0.0 [get_ports {scan_out[7]}]

# Scan chains 0 to 6 on clk_core
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 10.0 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 10.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

# Functional ports
set held_inputs [get_ports {smp_data[*] smp_valid blk_ready}]
set ignored_outputs [get_ports {smp_ready blk_data[*] blk_valid rf_ctrl[*]}]
# Bound the functional inputs like asynchronous inputs. The tester holds them still while the chains shift, and
# these ports have no budget in this mode.
set_max_delay -ignore_clock_latency 7.299 -from $held_inputs
# The held inputs have no clock to hold against.
set_false_path -hold -from $held_inputs
# Bound the functional outputs in the same way, since the tester does not sample them while the chains shift.
set_max_delay -ignore_clock_latency 7.299 -to $ignored_outputs
# The tester does not sample these outputs, so they have no hold to keep.
set_false_path -hold -to $ignored_outputs

# Reset ports
set reset_ports [get_ports {core_rst_n fe_rst_n}]
# Bound the reset ports by one functional core period and drop their hold check. With the synchronizers bypassed
# they reach every register's clear, and they are held still while the chains shift.
set_max_delay -ignore_clock_latency 7.299 -from $reset_ports
# The reset ports have no clock to hold against.
set_false_path -hold -from $reset_ports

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
