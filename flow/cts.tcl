# Clock tree of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# Read the placement at both corners
read_corner_libraries
read_db $flow_dir/place.odb
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set block [ord::get_db_block]

# Release the placement regions
# The cells have settled in their regions. Buffers of the tree and of the repairs join no group,
# and inside a region they were pushed out of the capture strips, hundreds of microns from the
# macro pins that they drive.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the ports
buffer_ports

# Build the clk_core and clk_fe trees
# The skew bound stops the builder from spending skew on setup, which the port budgets and the
# macro read paths cannot afford.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -apply_ndr $clock_ndr

# Give a tree to every clock net that still drives its registers straight from a port
# The builder may leave a clock of a few registers as one net from the port, which sign-off
# counts as a missing tree.
set mended 0
foreach port [list $core_clock_port $fe_clock_port] {
  set net [[$block findBTerm $port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
      -buffer_name ${port}_root -net_name ${port}_root
    incr mended
  }
}
puts "Clock ports given a root buffer: $mended"

# Split the fullest register leaves under the gates that keep a reserve
# The ECOs add flops to these leaves, so they keep free sink slots. A copy of the leaf's buffer on
# the same parent net takes the eastern half of its sinks, which keeps the depth of the tree.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc split_leaf {leaf name} {
  lassign $leaf net loads sinks
  set block [ord::get_db_block]
  set driver [leaf_driver $net]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $split_net
    }
  }
  set by_x [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]}
  }}} $sinks]
  foreach iterm [lrange $by_x [expr {[llength $by_x] / 2}] end] {
    $iterm disconnect
    $iterm connect $split_net
  }
}
# Pick the fullest register leaf under some units that a copy of its driver can split
# A leaf driven by a unit's gate itself is split by a copy of that gate, which opens on the
# same enable.
proc fullest_leaf {units} {
  set fullest ""
  foreach unit $units {
    set gates [reserve_gates $unit]
    foreach gate $gates {
      foreach leaf [gate_leaves $gate] {
        set driver [leaf_driver [lindex $leaf 0]]
        if {$driver eq "" || [llength [lindex $leaf 2]] < 2 || ![register_leaf $leaf]} {
          continue
        }
        if {![is_repeater $driver] && [lsearch -exact $gates $driver] < 0} {
          continue
        }
        if {$fullest eq "" || [lindex $leaf 1] > [lindex $fullest 1]} {
          set fullest $leaf
        }
      }
    }
  }
  if {$fullest eq ""} {
    error "no register leaf under $units is left to split"
  }
  return $fullest
}
proc split_name {leaf index} {
  set driver [leaf_driver [lindex $leaf 0]]
  if {[is_repeater $driver]} {
    return clock_leaf_split_$index
  }
  return [$driver getName]_copy$index
}

# Split register leaves until each gate keeps its reserve of free sink slots
set splits 0
foreach {unit slots} $eco_unit_slots {
  while {[free_slots [list $unit] $design_max_fanout] < $slots} {
    incr splits
    set leaf [fullest_leaf [list $unit]]
    split_leaf $leaf [split_name $leaf $splits]
  }
  puts "Free sink slots under $unit: [free_slots [list $unit] $design_max_fanout], reserve $slots"
}
global_connect
puts "Leaves split for the reserves: $splits"

# Repair slew, load and fan-out to the library's limits
# Case analysis leaves the scan enable and test mode trees with no slew, although shift mode
# drives them, so it is lifted for this repair. The wire length limit splits nets that only
# extraction shows over the slew limit, such as a scan enable branch across the die.
estimate_parasitics -placement
set_max_fanout $design_max_fanout [current_design]
unset_case_analysis [get_ports $mode_ports]
repair_design -max_wire_length $design_max_wire_length

# Keep free scan enable loads beside the gates that the ECOs' registers join
# Each new register loads scan_en, and the repaired tree leaves every net full. A buffer
# below the fullest net near a gate takes half its loads, which frees slots on both nets.
# Buffers and inverter pairs are followed, and nets of the other polarity are left out.
proc scan_enable_nets {} {
  set root [[[ord::get_db_block] findBTerm $::scan_enable_port] getNet]
  set nets [list $root]
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      set next_inverted [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          if {!$next_inverted} {
            lappend nets [$output getNet]
          }
          lappend pending [list [$output getNet] $next_inverted]
        }
      }
    }
  }
  return $nets
}
proc scan_enable_near {unit reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[lindex [reserve_gates $unit] 0] getLocation] gx gy
  set near {}
  foreach net [scan_enable_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        if {(abs($x - $gx) + abs($y - $gy)) / double($dbu) <= $reach} {
          lappend loads $iterm
        }
      }
    }
    if {[llength $loads] > 0} {
      lappend near [list $net $loads]
    }
  }
  return $near
}
proc scan_enable_free {unit reach} {
  set free 0
  foreach entry [scan_enable_near $unit $reach] {
    set net [lindex $entry 0]
    incr free [expr {max(0, $::design_max_fanout - [llength [$net getITerms]] + 1)}]
  }
  return $free
}
set scan_splits 0
foreach {unit slots} $scan_enable_reserve {
  while {[scan_enable_free $unit $scan_enable_reach] < $slots} {
    set fullest ""
    foreach entry [scan_enable_near $unit $scan_enable_reach] {
      set net [lindex $entry 0]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCE"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] >= 4 && ($fullest eq "" || [llength $loads] > [llength [lindex $fullest 1]])} {
        set fullest [list $net $loads]
      }
    }
    if {$fullest eq ""} {
      error "no scan enable net near $unit is left to split, [llength [scan_enable_near $unit $scan_enable_reach]] nets with [scan_enable_free $unit $scan_enable_reach] free loads"
    }
    lassign $fullest net loads
    incr scan_splits
    set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    lassign [[[lindex $moved 0] getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_enable_split_$scan_splits]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block scan_enable_split_${scan_splits}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $split_net
    }
  }
  puts "Free scan enable loads within $scan_enable_reach um of the $unit gate: [scan_enable_free $unit $scan_enable_reach], reserve $slots"
}
global_connect
puts "Scan enable nets split for the reserves: $scan_splits"

# Take the port budgets of both modes from the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Repair setup in both modes at both corners
repair_timing -setup

# Clock each macro ahead of the registers that capture its read data
# The read paths leave about 1.3 ns, so a macro that the tree clocks late takes its pin off the
# leaf buffer and onto the net that feeds it, one level at a time. The lead is kept with a
# margin, because the estimate here reads the tree a few picoseconds apart from extraction.
estimate_parasitics -placement
proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
set capture_of [dict create]
foreach pair [capture_registers] {
  lassign $pair register data_pin
  regexp {^([A-Z])_} [[$data_pin getMTerm] getName] match port
  dict lappend capture_of [[$data_pin getInst] findITerm ${port}_CLK] [$register findITerm CLK]
}
dict for {macro_clock register_clocks} $capture_of {
  for {set level 0} {$level < 3} {incr level} {
    set earliest [tcl::mathfunc::min {*}[lmap iterm $register_clocks {pin_arrival $iterm}]]
    set arrival [pin_arrival $macro_clock]
    if {$arrival <= $earliest - $macro_clock_lead} {
      break
    }
    set leaf [$macro_clock getNet]
    set driver [leaf_driver $leaf]
    if {$driver eq "" || ![is_repeater $driver]} {
      break
    }
    if {[llength [$leaf getITerms]] == 2} {
      # Name the buffer alone, since remove_buffers without a name strips every buffer
      remove_buffers [list [get_cells [$driver getName]]]
    } else {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set feed [$iterm getNet]
        }
      }
      $macro_clock disconnect
      $macro_clock connect $feed
    }
    estimate_parasitics -placement
    puts [format "Macro clock %s/%s moved up a level: %.3f ns against %.3f ns at its capture registers" \
      [[$macro_clock getInst] getName] [[$macro_clock getMTerm] getName] $arrival $earliest]
  }
}

# Repair hold in both modes at both corners
# The margin on hold covers the SRAM inputs, whose hold times reach 1 ns at the slow corner.
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose

# Report the tree and timing in each scene
estimate_parasitics -placement
set report_dir $flow_dir/reports
file mkdir $report_dir
set figures [open $report_dir/cts_figures.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set setup [scene_slack $scene max]
  set hold [scene_slack $scene min]
  puts "Scene $scene: setup WNS $setup ns, hold WNS $hold ns"
  puts $figures "setup_wns_${scene}_ns $setup"
  puts $figures "hold_wns_${scene}_ns $hold"
}
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
puts $figures "cells [llength $cells]"
puts $figures [format "area_um2 %.0f" [instance_area $cells]]
close $figures
report_tns -digits 3
report_tns -min -digits 3
report_clock_latency -corner func_slow -digits 3
report_clock_skew -corner func_slow -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Save the clock tree
write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
puts "Clock tree saved"
