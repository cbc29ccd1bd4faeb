# Power grid of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# Read the scan netlist
read_libraries
read_db $flow_dir/scan.odb
set block [ord::get_db_block]

# Join cell and macro supply pins to the nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cover the core with rails and TopMetal1 straps
# Metal1 and Metal5 both run horizontally in this kit, so each rail meets the TopMetal1 straps
# through a full via stack at every crossing.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $supply_pin_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $supply_pin_layer]

# Cross the macros' Metal4 supply pins with Metal5 straps
# The macro grid holds no TopMetal1 of its own, so that the core straps run on over the macros
# and the Metal5 straps meet them there.
define_pdn_grid -name macro_grid -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers [list Metal5 $supply_pin_layer]

# Build the grid
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save the grid
write_db $flow_dir/pdn.odb
puts "Power grid saved"
