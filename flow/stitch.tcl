# Scan chain stitching of pchd

set block [ord::get_db_block]

# Sort the scan flops by clock
set scan_masters [lmap {plain scan} $scan_swap {set scan}]
set core_flops {}
set fe_flops {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$port eq $core_clock_port} {
    lappend core_flops $entry
  } elseif {$port eq $fe_clock_port} {
    lappend fe_flops $entry
  } else {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
}
puts "Scan flops: [llength $core_flops] on $core_clock_port, [llength $fe_flops] on $fe_clock_port"

# Find the centre of a port's pin
proc pin_point {name} {
  global block dbu
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Find the flop of a list nearest a point
proc nearest_flop {flops point {skip_sync 0}} {
  global sync_first_stage_regexp
  lassign $point px py
  set best -1
  set best_distance 0.0
  for {set index 0} {$index < [llength $flops]} {incr index} {
    lassign [lindex $flops $index] inst x y
    if {$skip_sync && [regexp $sync_first_stage_regexp [$inst getName]]} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "scan chain holds only synchronizer first stages"
  }
  return $best
}

# Order a band from its scan input to its scan output
# The flop nearest the scan input comes first and the flop nearest the scan output last, and
# the last is never a synchronizer's first stage. The rest run away from the ports along the
# half of the band that holds the first flop, and back along the other half.
proc chain_order {flops in_port out_port} {
  set first_index [nearest_flop $flops [pin_point $in_port]]
  set first [lindex $flops $first_index]
  set flops [lreplace $flops $first_index $first_index]
  set last_index [nearest_flop $flops [pin_point $out_port] 1]
  set last [lindex $flops $last_index]
  set flops [lreplace $flops $last_index $last_index]
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  if {[llength $upper] > 0 && [lindex $first 2] >= [lindex $upper 0 2]} {
    lassign [list $upper $lower] lower upper
  }
  if {[lindex [pin_point $in_port] 0] > [lindex $first 1]} {
    set away -decreasing
    set back -increasing
  } else {
    set away -increasing
    set back -decreasing
  }
  return [concat [list $first] [lsort -real $away -index 1 $lower] \
    [lsort -real $back -index 1 $upper] [list $last]]
}

# Measure a chain's links from its ports and between its flops
proc chain_links {order in_port out_port} {
  set points [concat [list [pin_point $in_port]] [lmap entry $order {lrange $entry 1 2}] \
    [list [pin_point $out_port]]]
  set longest 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$index == 1} {
      set in_link $length
    }
    set longest [expr {max($longest, $length)}]
  }
  return [list $in_link $length $longest]
}

# Find or make the net of a port
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# Wire one chain from its scan input to its scan output
proc stitch_chain {chain order} {
  global block

  # Gate the scan input with scan_en, so that in operation the first flop's scan
  # pin is held still rather than left as an endpoint that no clock reaches
  set first [lindex $order 0 0]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_in_gate_$chain]
  if {$gate eq "NULL"} {
    error "cannot create the scan input gate of chain $chain"
  }
  lassign [$first getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect [port_net "scan_in\[$chain\]"]
  [$gate findITerm B] connect [port_net scan_en]
  set net [odb::dbNet_create $block scan_in_gated_$chain]
  [$gate findITerm X] connect $net
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_q]
      $q connect $net
    }
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $net

  # Remove the tie cell that held the output low
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied_net
    }
  }
  lassign [chain_links $order "scan_in\[$chain\]" "scan_out\[$chain\]"] in_link out_link longest
  puts [format "Scan chain %d: %d flops, %s to %s, links %.1f um from scan_in, %.1f um to scan_out, %.1f um at most" \
    $chain [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName] \
    $in_link $out_link $longest]
}

# Split the clk_core flops into horizontal bands of equal length
# Chain 0 takes the southmost band, as its ports are the southmost of the east group.
set chain_count [llength $core_chains]
set by_y [lsort -real -index 2 $core_flops]
set total [llength $by_y]
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set length [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
  set band [lrange $by_y $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set chain [lindex $core_chains $index]
  stitch_chain $chain [chain_order $band "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Put the clk_fe flops on their own chain
stitch_chain $fe_chain [chain_order $fe_flops "scan_in\[$fe_chain\]" "scan_out\[$fe_chain\]"]

# Join the new gates to the supplies
global_connect
