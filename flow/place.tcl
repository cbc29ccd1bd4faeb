# Placement of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# Read the global placement with its spares
read_libraries
read_db $flow_dir/spares.odb
read_sdc $sdc_file
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set captures [capture_registers]

# Repair slew, load and setup
# The design limits on fan-out and slew are repair targets for this stage only. Without them the
# reset and scan enable nets, each of some 3,700 pins, were buffered as long chains of weak cells.
set_max_fanout $repair_max_fanout [current_design]
set_max_transition $repair_max_slew [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Repair slew and load again where sizing for setup left weak drivers
repair_design

# Legalize
join_regions
detailed_placement
check_placement -verbose

# Release the capture registers, which stayed before their pins through legalization
foreach pair $captures {
  [lindex $pair 0] setPlacementStatus PLACED
}

# Report the placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap} -digits 3

# Save the placement
write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
puts "Placement saved"
