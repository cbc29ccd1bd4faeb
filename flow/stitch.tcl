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

# Order a band of flops out along its lower half and back along its upper half
proc serpentine {flops from_east} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  if {$from_east} {
    return [concat [lsort -real -decreasing -index 1 $lower] [lsort -real -increasing -index 1 $upper]]
  }
  return [concat [lsort -real -increasing -index 1 $lower] [lsort -real -decreasing -index 1 $upper]]
}

# Keep a synchronizer's first stage off the chain's end
proc move_sync_from_end {order} {
  global sync_first_stage_regexp
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp $sync_first_stage_regexp [[lindex $order $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set entry [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $entry
  }
  return $order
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
  puts [format "Scan chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# Split the clk_core flops into horizontal bands of equal length
set chain_count [llength $core_chains]
set by_y [lsort -real -index 2 $core_flops]
set total [llength $by_y]
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set length [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
  set band [lrange $by_y $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  stitch_chain [lindex $core_chains $index] [move_sync_from_end [serpentine $band 1]]
}

# Put the clk_fe flops on their own chain from the west edge
stitch_chain $fe_chain [move_sync_from_end [serpentine $fe_flops 0]]

# Join the new gates to the supplies
global_connect
