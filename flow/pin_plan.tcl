# Pin plan of pchd

# Groups, south to north
# Each group lists its ports in order. The positions below are worked out from the macro rows,
# the central band and the decoder's region, which the floorplan has fixed by now.
set west_groups {
  scan_fe {scan_in[7] scan_out[7]}
  front_end {smp_data[0:33] smp_valid smp_ready}
  fe_clock {clk_fe fe_rst_n}
}
set east_groups {
  scan {scan_en test_mode scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
    scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6]}
  core_clock {clk_core core_rst_n}
  result {blk_data[0:31] blk_valid blk_ready}
  rf {rf_ctrl[0:3]}
}

# Expand bus ranges into bits
proc group_ports {ports} {
  set names {}
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $port
    }
  }
  return $names
}

# Snap a position to the nearest Metal3 track
proc on_track {y} {
  global track_pitch_y
  return [expr {$track_pitch_y * round($y / $track_pitch_y)}]
}

# Lay out a group from its first pin northward
set plan {}
proc add_group {edge group ports first_y} {
  global plan pin_pitch
  set y $first_y
  foreach port $ports {
    lappend plan [list $port $group $edge $y]
    set y [expr {$y + $pin_pitch}]
  }
  return [expr {$y - $pin_pitch}]
}
proc group_span {ports} {
  global pin_pitch
  return [expr {([llength $ports] - 1) * $pin_pitch}]
}

# Centre the front end between the burst buffers
# The front end writes both buffers, u_bbuf0 in the north row and u_bbuf1 in the south row.
foreach {name ports} $west_groups {
  set west_ports($name) [group_ports $ports]
}
set bbuf0_ly [expr {[[[dict get $macro_of u_bbuf0] getBBox] yMin] / double($dbu)}]
set bbuf1_uy [expr {[[[dict get $macro_of u_bbuf1] getBBox] yMax] / double($dbu)}]
set front_end_y [on_track [expr {($bbuf0_ly + $bbuf1_uy - [group_span $west_ports(front_end)]) / 2}]]
set front_end_top [add_group west front_end $west_ports(front_end) $front_end_y]
add_group west fe_clock $west_ports(fe_clock) [expr {$front_end_top + $pin_group_gap}]
add_group west scan_fe $west_ports(scan_fe) \
  [expr {$front_end_y - $pin_group_gap - [group_span $west_ports(scan_fe)]}]

# Put the core clock and reset level with the die's centre
foreach {name ports} $east_groups {
  set east_ports($name) [group_ports $ports]
}
set clock_y [on_track [expr {($die_uy - [group_span $east_ports(core_clock)]) / 2}]]
set clock_top [add_group east core_clock $east_ports(core_clock) $clock_y]

# Stack the result and rf_ctrl groups north of the clock
set result_top [add_group east result $east_ports(result) [expr {$clock_top + $pin_group_gap}]]
set rf_top [add_group east rf $east_ports(rf) [expr {$result_top + $pin_group_gap}]]

# Centre the scan ports on the band south of the clock
set scan_span [group_span $east_ports(scan)]
set scan_y [on_track [expr {($band_ly + $clock_y - $pin_group_gap - $scan_span) / 2}]]
set scan_top [add_group east scan $east_ports(scan) $scan_y]

# Check every pin against its band
# The west groups must stay between the macro rows, and the east groups within the band of
# the decoder's region, whose first box spans the central band at the east edge.
lassign [lindex $decoder_boxes 0] decoder_lx decoder_ly decoder_ux decoder_uy
foreach entry $plan {
  lassign $entry port group edge y
  if {$edge eq "west"} {
    set low $band_ly
    set high $band_uy
  } else {
    set low $decoder_ly
    set high $decoder_uy
  }
  if {$y < $low || $y > $high} {
    error [format "pin %s at y %.3f um lies outside %.1f to %.1f um" $port $y $low $high]
  }
}

# Check that the plan names every signal port once
set planned [lmap entry $plan {lindex $entry 0}]
if {[llength [lsort -unique $planned]] != [llength $planned]} {
  error "the pin plan names a port twice"
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set unplanned [lmap port $ports {expr {$port in $planned ? [continue] : $port}}]
set unknown [lmap port $planned {expr {$port in $ports ? [continue] : $port}}]
if {[llength $unplanned] > 0 || [llength $unknown] > 0} {
  error "pin plan against the netlist: not planned {$unplanned}, not a port {$unknown}"
}

# Place the pins at the die edges
set half_length [expr {$pin_length / 2}]
foreach entry $plan {
  lassign $entry port group edge y
  set x [expr {$edge eq "west" ? $half_length : $die_ux - $half_length}]
  place_pin -pin_name $port -layer $pin_layer -location [list $x $y] \
    -pin_size [list $pin_length $pin_width]
}

# Read the pins back and write the plan
set plan_file [open $flow_dir/pin_plan.csv w]
puts $plan_file "# Pin plan of pchd, written by flow/pin_plan.tcl at the floorplan step"
puts $plan_file "port,group,edge,layer,x,y"
foreach entry $plan {
  lassign $entry port group edge y
  set bpins [[$block findBTerm $port] getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "pin $port has more than one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set placed_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set placed_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layer [[$box getTechLayer] getName]
  if {abs($placed_y - $y) > 1e-3 || $layer ne $pin_layer} {
    error [format "pin %s placed at y %.3f um on %s, planned at %.3f um on %s" \
      $port $placed_y $layer $y $pin_layer]
  }
  puts $plan_file [format "%s,%s,%s,%s,%.3f,%.3f" $port $group $edge $layer $placed_x $placed_y]
}
close $plan_file
foreach {edge groups} [list west $west_groups east $east_groups] {
  foreach {name ports} $groups {
    set ys [lmap entry $plan {expr {[lindex $entry 1] eq $name ? [lindex $entry 3] : [continue]}}]
    puts [format "Pin group %s on the %s edge: %d pins, y %.2f to %.2f um" $name $edge \
      [llength $ys] [lindex $ys 0] [lindex $ys end]]
  }
}
