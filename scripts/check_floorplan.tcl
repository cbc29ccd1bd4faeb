# Floorplan and scan check of pchd

set flow_scripts [file normalize [file join [file dirname [info script]] .. flow]]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$flow_scripts/settings.tcl"}]
source $settings_file
source $flow_scripts/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$flow_dir/$stage.odb"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

# Read a layout from a database or a DEF
proc read_layout {path} {
  global tech_lef cell_lef kit_dir macro_masters
  puts "Reading $path"
  if {[file extension $path] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
      read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    read_def $path
  } else {
    read_db $path
  }
  return [ord::get_db_block]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Read the layout
puts "Checking the $stage stage"
set block [read_layout $layout]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Check the outline
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $width_over_height) > 0.02} {
  fail [format "core is %.3f times as wide as tall, not %.2f" $aspect $width_over_height]
} else {
  pass [format "core %.1f x %.1f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
}
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [area_of $inst]}]
  }
  set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
  if {abs($utilization - $core_utilization) > $utilization_tolerance} {
    fail [format "utilization %.3f is not within %.3f of %.3f" $utilization $utilization_tolerance $core_utilization]
  } else {
    pass [format "utilization %.3f" $utilization]
  }
}

# Check the macro rows and orientations
proc macro_of {wrapper} {
  global block macro_masters
  foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0 && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
proc check_row {wrappers orient edge} {
  global block core dbu macro_spacing site_width east_macro
  set previous ""
  foreach wrapper $wrappers {
    set inst [macro_of $wrapper]
    if {$inst eq ""} {
      fail "no macro under $wrapper"
      continue
    }
    set box [$inst getBBox]
    if {$wrapper eq $east_macro && [$inst getOrient] eq "R270" && [$box xMax] == [$core xMax]} {
      pass "$wrapper stands on the east edge"
      continue
    }
    if {[$inst getOrient] ne $orient} {
      fail "$wrapper is [$inst getOrient], not $orient"
    }
    set on_edge [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    if {!$on_edge} {
      fail "$wrapper is not on the $edge core edge"
    }
    if {$previous ne ""} {
      set gap [expr {([$box xMin] - [[$previous getBBox] xMax]) / double($dbu)}]
      if {$gap < $macro_spacing || $gap > $macro_spacing + $site_width} {
        fail [format "$wrapper stands %.2f um from the macro west of it, not %.1f" $gap $macro_spacing]
      }
    }
    set previous $inst
  }
  puts "Checked the $edge row: $wrappers"
}
check_row $north_row R0 north
check_row $south_row MX south

# Check the keep-outs on the pin sides
foreach wrapper [concat $north_row $south_row] {
  set inst [macro_of $wrapper]
  if {$inst eq ""} {
    continue
  }
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    set depth [expr {[$keepout dy] / double($dbu)}]
    if {[$keepout xMin] <= [$box xMin] && [$keepout xMax] >= [$box xMax] && $depth >= $macro_keepout - 0.01} {
      if {([$inst getOrient] eq "R0" && [$keepout yMax] == [$box yMin]) || ([$inst getOrient] eq "MX" && [$keepout yMin] == [$box yMax])} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    fail "$wrapper has no $macro_keepout um keep-out on its pin side"
  }
}
puts "Checked the keep-outs"

# Check the pin sides and layers
proc check_pins {patterns side} {
  global block die pin_layer
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    incr count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set on_side [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
        if {!$on_side || $layer ne $pin_layer} {
          fail "pin $name is on $layer at ([$box xMin], [$box yMin]), not on the $side edge on $pin_layer"
        }
      }
    }
  }
  if {$count == 0} {
    fail "no pins found for the $side edge"
  }
  puts "Checked $count pins on the $side edge"
}
check_pins [string map {\[ \\\[ \] \\\]} $west_pins] west
check_pins [string map {\[ \\\[ \] \\\]} $east_pins] east

# Find the output of a buffer or inverter
proc repeater_output {inst} {
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$inputs != 1 || $output eq "" || [$output getNet] eq "NULL" || [[$inst getMaster] isSequential]} {
    return ""
  }
  return [$output getNet]
}

# Follow a net to the scan inputs it feeds, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[set next [repeater_output $inst]] ne ""} {
      set found [concat $found [scan_loads $next]]
    }
  }
  return $found
}

# Check whether a net reaches a port, through buffers and inverters
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [set next [repeater_output [$iterm getInst]]] ne "" && [reaches_port $next $name]} {
      return 1
    }
  }
  return 0
}

# Trace the eight scan chains
set lengths {}
set chains [expr {$stage eq "floorplan" ? {} : [concat $core_chains [list $fe_chain]]}]
foreach chain $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$input getNet]

  # Step through the gate that holds the scan input still in operation, past any port buffer
  set gate [$block findInst scan_in_gate_$chain]
  for {set hop 0} {$hop < 4 && $gate ne "NULL" && [[$gate findITerm A] getNet] ne $net} {incr hop} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [set next [repeater_output [$iterm getInst]]] ne ""} {
        set net $next
        break
      }
    }
  }
  if {$gate eq "NULL" || [[$gate findITerm A] getNet] ne $net} {
    fail "scan_in\[$chain\] does not enter its chain through scan_in_gate_$chain"
    continue
  }
  set enable [[$gate findITerm B] getNet]
  for {set hop 0} {$hop < 8 && [$enable getName] ne "scan_en"} {incr hop} {
    set driver [$enable getFirstOutput]
    if {$driver eq "NULL" || [set input [lindex [lmap iterm [[$driver getInst] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]] eq ""} {
      break
    }
    set enable [$input getNet]
  }
  if {[$enable getName] ne "scan_en"} {
    fail "scan_in_gate_$chain is not gated by scan_en"
  }
  set net [[$gate findITerm X] getNet]
  set flops {}
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[lsearch -exact $flops $flop] >= 0} {
      fail "scan chain $chain loops at [$flop getName]"
      break
    }
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {[llength $flops] == 0} {
    fail "scan chain $chain holds no flops"
    continue
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fail "scan chain $chain does not end on scan_out\[$chain\]"
  }
  set wanted [expr {$chain == $fe_chain ? $fe_clock_port : $core_clock_port}]
  set clocks [lsort -unique [lmap flop $flops {clock_port [$flop findITerm CLK]}]]
  if {$clocks ne [list $wanted]} {
    fail "scan chain $chain is clocked by {$clocks}, not $wanted"
  }
  if {[regexp $sync_first_stage_regexp [[lindex $flops end] getName]]} {
    fail "scan chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  if {$chain != $fe_chain} {
    lappend lengths [llength $flops]
  }
  puts "Scan chain $chain: [llength $flops] flops on $clocks"
}
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail "clk_core chains differ in length by $spread flops"
  } else {
    pass "clk_core chains balanced: $lengths"
  }
}

# Check the read-data registers against their macro pins
if {$stage ne "floorplan"} {
  set captures [capture_registers]
  set farthest 0.0
  foreach pair $captures {
    lassign $pair register pin
    set distance [pin_distance $pin $register]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $capture_distance} {
      fail [format "%s stands %.1f um from %s" [$register getName] $distance [[$pin getInst] getName]]
    }
  }
  if {[llength $captures] == 0} {
    fail "no read-data capture registers found"
  } else {
    puts [format "Checked %d capture registers, farthest %.1f um from its pin" [llength $captures] $farthest]
  }
}

# Check the routing layer settings
set tech [ord::get_db_tech]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer [list $signal_layer_bottom $signal_layer_top $pin_layer] {
  if {[lsearch -exact $allowed $layer] < 0} {
    fail "signal layer $layer lies outside Metal1 to Metal5"
  }
}
if {$signal_layer_top ne "Metal5"} {
  fail "top signal layer is $signal_layer_top, not Metal5"
}
if {$supply_pin_layer ne "TopMetal1"} {
  fail "supply pins are on $supply_pin_layer, not TopMetal1"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}
puts "Checked routing layers $signal_layer_bottom to $signal_layer_top and supply pins on $supply_pin_layer"

# Give the verdict
if {$failures > 0} {
  puts "Floorplan check failed: $failures fault(s)"
  exit 1
}
puts "Floorplan check passed"
