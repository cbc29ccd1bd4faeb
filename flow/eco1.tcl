# False-page guard ECO of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $thread_count
set eco_prefix eco1
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

# Read the routed design at both corners
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes
source $rc_file
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Keep signals on Metal2 to Metal5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Open an incremental routing session
global_route -start_incremental

# Read the netlist of the changed RTL
read_eco_netlist $::env(ECO_NETLIST)
set new_cells {}
set new_registers {}
set touched_nets [dict create]

# Copy the guard on the Fire pass with its cone
# The guard is the ECO netlist's gate that joins the pass register with the new compare.
set pass_register {u_tb_fire.pass$_DFFE_PP0P_}
lassign [eco_join_gate $pass_register Q] guard guard_input guard_output guard_inversions
puts "Guard gate: $guard ($eco_master($guard)), pass on $guard_input through $guard_inversions inverters"
set guard_net [eco_net [dict get $eco_pins($guard) $guard_output]]

# Restore the pass polarity behind an inverting guard
# The kit's inverting cells drive Y, the others X.
set passed_net $guard_net
if {($guard_inversions + ($guard_output eq "Y")) % 2 == 1} {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] [eco_name passed]]
  lappend new_cells $inverter
  [$inverter findITerm A] connect $guard_net
  set passed_net [odb::dbNet_create $block [eco_net_name passed]]
  [$inverter findITerm Y] connect $passed_net
  touch_net $passed_net
}

# Move the sequencer's uses of the pass to the guarded pass
# The pass register's own hold logic shares gates with them, so those stay on the pass.
set pass_inst [$block findInst $pass_register]
set moved [move_loads [[$pass_inst findITerm Q] getNet] $passed_net $pass_inst]
puts "Pass loads moved to the guard: $moved"

# Open the configuration gate on every word read for it
# The thresholds load from the word as it is read, a cycle before the write that opens the
# gate in the base, so the gate takes the ECO netlist's wider enable. The trunk gate keeps its
# enable, because a word is read for the configuration only while the packet reader is in its
# CONFIG state, and the reader's own request, which is part of that enable, is then high.
follow_gate_enable {u_cfg.u_icg.u_cell}
puts "New cells: [llength $new_cells], of them registers: [llength $new_registers]"

# Drive each threshold register's far loads through a buffer beside it
# The threshold registers sit on the configuration gate's leaves at the west edge, and the
# compare beside the sequencer in the east, so one strong buffer per output carries the
# bit across the die.
set far_buffers [buffer_far_loads {u_cfg.page_thr*}]
puts "Threshold buffers: [llength $far_buffers]"

# Place the new cells beside their loads, all others locked
# The registers go first, within reach of their clock gates, and the logic follows them.
# The threshold buffers are left out of the spreading and then put beside their registers.
set gate_reach 100.0
set buffers_only [lmap pair $far_buffers {lindex $pair 0}]
set spread {}
foreach inst $new_cells {
  if {[lsearch -exact $buffers_only $inst] < 0} {
    lappend spread $inst
  }
}
spread_new_cells $spread
pull_to_gates $new_registers $gate_reach
set new_logic {}
foreach inst $spread {
  if {[lsearch -exact $new_registers $inst] < 0} {
    lappend new_logic $inst
  }
}
spread_new_cells $new_logic
foreach pair $far_buffers {
  lassign $pair buffer register
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
}
join_regions
clear_fillers $new_cells 40.0 15.2
place_new_cells $new_cells

# Hang each new register on a free leaf of its clock gate
set holds {}
foreach inst $new_registers {
  lappend holds {*}[join_clock_leaf $inst [matching_gates [netlist_name $inst]] $clock_cluster_size]
}
if {[llength $holds] > 0} {
  spread_new_cells $holds
  join_regions
  clear_fillers $holds 20.0 7.6
  place_new_cells $holds
  lappend new_cells {*}$holds
}

# Tap the reset and scan enable trees where they have room
set enable_tree [buffer_tree [[$block findBTerm $scan_enable_port] getNet]]
foreach inst $new_registers {
  set reset_tree [buffer_tree [buffer_root [reset_net [netlist_name $inst]]]]
  tap_tree [$inst findITerm RESET_B] $reset_tree $design_max_fanout
  tap_tree [$inst findITerm SCE] $enable_tree $design_max_fanout
}

# Stitch each new register into the chain of its nearest scan flop
set scan_masters [lmap {plain scan} $scan_swap {set scan}]
foreach inst $new_registers {
  stitch_new_register $inst $scan_masters $core_clock_port
}

# Keep the nets that new cells load within the fanout limit
set buffers [relieve_fanout $new_cells $design_max_fanout]
if {[llength $buffers] > 0} {
  spread_new_cells $buffers
  join_regions
  clear_fillers $buffers 20.0 7.6
  place_new_cells $buffers
  lappend new_cells {*}$buffers
}

# Route the touched nets again
route_touched $report_dir/route_drc.rpt

# Buffer the new loads on tight nets, size the new logic for setup, and route again
extract_parasitics -for_timing -ext_model_file $extraction_rules
global_route -start_incremental
set buffers [isolate_new_loads $new_cells $eco_isolate_margin]
if {[llength $buffers] > 0} {
  spread_new_cells $buffers
  join_regions
  clear_fillers $buffers 20.0 7.6
  place_new_cells $buffers
  lappend new_cells {*}$buffers
}
if {[llength [size_new_cells $new_cells $eco_setup_margin]] + [llength $buffers] > 0} {
  place_new_cells $new_cells
  route_touched $report_dir/route_drc.rpt
} else {
  global_route -end_incremental
}

# Delay the new registers' short paths, and route again
# The new flops may sit on other leaves than the flops that feed them, so a direct link can
# lose hold to the skew between the leaves. Each round of delays moves wires, so the check
# runs again on the new routes.
for {set round 0} {$round < 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  global_route -start_incremental
  set delays [delay_short_links $new_registers {func_slow func_fast shift_slow shift_fast} $hold_margin]
  if {[llength $delays] == 0} {
    global_route -end_incremental
    break
  }
  spread_new_cells $delays
  join_regions
  clear_fillers $delays 20.0 7.6
  place_new_cells $delays
  lappend new_cells {*}$delays
  route_touched $report_dir/route_drc.rpt
}
puts "Cells added: [llength $new_cells], of them registers: [llength $new_registers]"

# Repair the antenna faults left and route again
set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
puts "Antenna faults after the ECO route: $antenna_faults"
if {$antenna_faults > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
  puts "Antenna faults after repair: $antenna_faults"
}

# Fill the cleared rows and join the new cells to the supplies
filler_placement -prefix ${eco_prefix}_FILLER_ $filler_cells
global_connect
check_placement -verbose

# Save the changed design
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
puts "ECO design saved"

# Count the router's violations
detailed_route -check_only -output_drc $report_dir/final_drc.rpt -verbose 1
set drc_file [open $report_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "Router violations: $violations"

# Time the extracted layout at both corners
extract_parasitics -for_timing -ext_model_file $extraction_rules
set figures [open $report_dir/eco_figures.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set setup [scene_slack $scene max]
  set hold [scene_slack $scene min]
  puts "Extracted, $scene: setup WNS $setup ns, hold WNS $hold ns"
  puts $figures "setup_wns_${scene}_ns $setup"
  puts $figures "hold_wns_${scene}_ns $hold"
}
puts $figures "cells_added [llength $new_cells]"
puts $figures "registers_added [llength $new_registers]"
puts $figures "antenna_faults $antenna_faults"
puts $figures "router_violations $violations"
close $figures
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $report_dir/eco_worst_paths.rpt
report_checks -path_delay max -through [get_nets -quiet [$passed_net getName]] -digits 3 > $report_dir/eco_pass_path.rpt
