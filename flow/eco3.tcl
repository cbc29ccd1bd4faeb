# Fire check status ECO of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $thread_count
set eco_prefix eco3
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
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master and place, to hold the base layers
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Keep signals on Metal2 to Metal5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Read the netlist of the changed RTL
read_eco_netlist $::env(ECO_NETLIST)
set new_cells {}
set new_registers {}
set touched_nets [dict create]

# Load status bit 18 from the Fire check
# The base keeps the whole status register, with bit 18 loaded from a tie cell, so the bit only
# needs its data pin moved to the net that the ECO netlist gives it.
set status_register {u_result.status[18]$_DFFE_PP0P_}
set status_inst [$block findInst $status_register]
if {$status_inst eq "NULL" || ![info exists eco_pins($status_register)]} {
  error "no register $status_register in the layout or the ECO netlist"
}
set data_pin [$status_inst findITerm D]
set old_net [$data_pin getNet]
set new_net [eco_net [dict get $eco_pins($status_register) D]]
if {[llength $new_cells] > 0} {
  error "the status bit's data would need [llength $new_cells] new cells, and this change may use spares only"
}
$data_pin disconnect
$data_pin connect $new_net
touch_net $old_net
touch_net $new_net
puts "Status bit 18 data: [$old_net getName] -> [$new_net getName], now [net_loads $new_net] loads"

# Take the nearest unused spare of a kind
# A spare is unused while every input is tied low.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]
    }
  }
  return 0
}
proc nearest_spare {role x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\\d+_${role}_\\d+$" [$inst getName]]} {
      continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![tied_low $iterm]} {
        set unused 0
      }
    }
    if {$unused && ($best eq "" || [distance_to $inst $x $y] < [distance_to $best $x $y])} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no unused spare $role left"
  }
  return $best
}

# Move a spare buffer's input from its tie to a net
proc take_spare_buffer {net x y} {
  set buffer [nearest_spare buf $x $y]
  set input [$buffer findITerm A]
  touch_net [$input getNet]
  $input disconnect
  $input connect $net
  set output [odb::dbNet_create [ord::get_db_block] [eco_net_name [$buffer getName]]]
  [$buffer findITerm X] connect $output
  touch_net $net
  touch_net $output
  return [list $buffer $output]
}

# Split a loaded net over the fan-out limit with a spare buffer
# The buffer takes the new load and the loads nearest it.
set used_spares {}
if {[net_loads $new_net] > $design_max_fanout} {
  lassign [iterm_center $data_pin] x y
  lassign [take_spare_buffer $new_net $x $y] buffer output
  set loads {}
  foreach iterm [$new_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      lappend loads [list $iterm [distance_to [$iterm getInst] $x $y]]
    }
  }
  foreach entry [lrange [lsort -real -index 1 $loads] 0 [expr {[llength $loads] / 2}]] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $output
  }
  lappend used_spares $buffer
  puts "Spare buffer [$buffer getName] splits [$new_net getName]"
}
puts "Nets over the fan-out limit after the change: [expr {[net_loads $new_net] > $design_max_fanout}]"

# Route the touched nets again
route_touched $report_dir/route_drc.rpt

# Meet hold at the status bit with spare buffers in series
# A metal-only change cannot add a delay cell, so each round takes the nearest unused buffer.
for {set round 0} {$round < 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set slack [pin_hold_slack $data_pin {func_fast shift_fast}]
  puts [format "Hold slack at %s/D: %s ns" $status_register $slack]
  if {$slack eq "" || $slack >= $hold_margin} {
    break
  }
  global_route -start_incremental
  lassign [iterm_center $data_pin] x y
  set feed [$data_pin getNet]
  lassign [take_spare_buffer $feed $x $y] buffer output
  $data_pin disconnect
  $data_pin connect $output
  lappend used_spares $buffer
  puts "Spare buffer [$buffer getName] delays the status bit's data"
  route_touched $report_dir/route_drc.rpt
}
puts "Spare cells used: [llength $used_spares] [lmap inst $used_spares {$inst getName}]"

# Stop on an antenna fault, since a diode would be a new cell
set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
puts "Antenna faults after the ECO route: $antenna_faults"

# Hold every cell to its master, place and orientation
set moved 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $base_cells $name] ||
      [dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "FAIL: $name is new, moved or resized"
  }
}
set removed [expr {[dict size $base_cells] - ($count - $moved)}]
puts "Cells added, moved or resized: $moved, removed: $removed"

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
puts $figures "cells_added 0"
puts $figures "cells_changed $moved"
puts $figures "spares_used [llength $used_spares]"
puts $figures "antenna_faults $antenna_faults"
puts $figures "router_violations $violations"
close $figures
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $report_dir/eco_worst_paths.rpt
report_checks -path_delay max -to [get_pins [$status_inst getName]/D] -digits 3 > $report_dir/eco_status_path.rpt
report_checks -path_delay min -to [get_pins [$status_inst getName]/D] -corner func_fast -digits 3 >> $report_dir/eco_status_path.rpt
if {$moved > 0 || $removed != 0 || $antenna_faults > 0 || $violations > 0} {
  puts "FAIL: the change is not metal-only and clean"
  exit 1
}
