# Routing of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
set report_dir $flow_dir/reports
file mkdir $report_dir

# Read the clock tree at both corners
read_corner_libraries
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_modes
source $rc_file
set_dont_use $dont_use_cells

# Keep signals on Metal2 to Metal5
# Metal2 carries most pin access, so it gives up the largest share of its tracks.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and stop on any overflow
proc route_globally {report} {
  if {[catch {global_route -congestion_report_file $report} message]} {
    puts "FAIL: global routing overflows, see $report"
    puts $message
    exit 1
  }
}
route_globally $report_dir/congestion.rpt
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "Global route, $scene: setup WNS [scene_slack $scene max] ns, hold WNS [scene_slack $scene min] ns"
}

# Repair timing on the global routes
# Slew and load were repaired behind the tree. A second repair_design here buffered 1,400 nets
# against crosstalk, which no limit asks for.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
route_globally $report_dir/congestion_repaired.rpt

# Guard the long nets against antenna faults
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
route_globally $report_dir/congestion_antennas.rpt
estimate_parasitics -global_routing
set route_setup [scene_slack func_slow max]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set setup [scene_slack $scene max]
  puts "Repaired global route, $scene: setup WNS $setup ns, hold WNS [scene_slack $scene min] ns"
  if {$setup ne "none" && $setup < $route_setup_limit} {
    puts "FAIL: setup misses by more than [expr {-$route_setup_limit}] ns at global route in $scene"
    exit 1
  }
}

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Repair the antenna faults left and route again
set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
puts "Antenna faults after the first detailed route: $antenna_faults"
if {$antenna_faults > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
  puts "Antenna faults after repair: $antenna_faults"
}

# Count the cells and their area before fill
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
set cell_count [llength $cells]
set cell_area [instance_area $cells]
puts [format "Cells %d, %.0f um2" $cell_count $cell_area]

# Fill the rows and join the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the routed design
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
puts "Routed design saved"

# Count the router's violations
detailed_route -check_only -output_drc $report_dir/final_drc.rpt -verbose 1
set drc_file [open $report_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "Router violations: $violations"

# Time the extracted layout at both corners
extract_parasitics -for_timing -ext_model_file $extraction_rules
set figures [open $report_dir/route_figures.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set setup [scene_slack $scene max]
  set hold [scene_slack $scene min]
  puts "Extracted, $scene: setup WNS $setup ns, hold WNS $hold ns"
  puts $figures "setup_wns_${scene}_ns $setup"
  puts $figures "hold_wns_${scene}_ns $hold"
}
sta::redirect_string_begin
report_tns -digits 3
report_tns -min -digits 3
set tns_text [sta::redirect_string_end]
puts $tns_text
regexp {tns max (-?[0-9.]+)} $tns_text match tns
puts $figures "tns_ns $tns"
puts $figures "global_route_setup_wns_ns $route_setup"
puts $figures "overflow 0"
puts $figures "cells $cell_count"
puts $figures [format "area_um2 %.0f" $cell_area]
puts $figures "antenna_faults $antenna_faults"
puts $figures "router_violations $violations"
close $figures
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $report_dir/route_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report_dir/route_hold_paths.rpt
report_clock_latency -corner func_slow -digits 3
