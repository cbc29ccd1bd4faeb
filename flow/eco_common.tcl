# Shared procedures of the ECO scripts

# Allow deep cones
# The pattern walk recurses once a net, and the trunk gate's enable sits behind the gate
# enables of every unit, so its cone is deeper than Tcl's default limit.
interp recursionlimit {} 100000

# Read a synthesized netlist into cell, pin and driver tables
# Names are kept as the netlist writes them, without the escape and its closing space.
proc read_eco_netlist {path} {
  global eco_master eco_pins eco_driver eco_loads
  array unset eco_master
  array unset eco_pins
  array unset eco_driver
  array unset eco_loads
  set db [ord::get_db]
  set channel [open $path r]
  set inst ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s+\($} $line match master name]} {
      set inst [string trimleft $name \\]
      set eco_master($inst) $master
      set eco_pins($inst) {}
    } elseif {$inst ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line match bus text]} {
      set text [string trim $text]

      # Split a macro bus, most significant bit first
      if {[regexp {^\{(.*)\}$} $text match bits]} {
        set bits [lmap bit [split $bits ,] {string trim $bit}]
        set width [llength $bits]
        set connections {}
        for {set index 0} {$index < $width} {incr index} {
          lappend connections "$bus\[[expr {$width - 1 - $index}]\]" [lindex $bits $index]
        }
      } else {
        set connections [list $bus $text]
      }
      foreach {pin net} $connections {
        set net [string trimleft [string trim $net] \\]
        lappend eco_pins($inst) $pin $net
        set mterm [[$db findMaster $eco_master($inst)] findMTerm $pin]
        if {$mterm eq "NULL"} {
          error "no pin $pin on $eco_master($inst)"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          set eco_driver($net) [list $inst $pin]
        } else {
          lappend eco_loads($net) [list $inst $pin]
        }
      }
    } elseif {[regexp {^\s+\);} $line]} {
      set inst ""
    }
  }
  close $channel
  puts "ECO netlist: [array size eco_master] cells from $path"
  record_base_slack
}

# Note the setup slack of each driven net before the ECO changes the block
# New loads are kept off the nets that have little of it, and the timing of the block is
# only known before the first change, so every ECO takes it when it reads its netlist.
proc record_base_slack {} {
  global base_slack extraction_rules
  array unset base_slack
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {[llength $pin] == 1} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set base_slack([$net getName]) $slack
        }
      }
    }
  }
  puts "Base slack noted on [array size base_slack] nets"
}

# Tell a block net whose setup slack before the ECO was under the load margin
proc is_tight_net {net} {
  global base_slack eco_load_margin
  set name [$net getName]
  return [expr {[info exists base_slack($name)] && $base_slack($name) < $eco_load_margin}]
}

# Give a register's name as the synthesized netlist writes it
proc netlist_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

# Tell registers, clock gates and macros from logic
proc is_state_master {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# Give a new cell or net a name of the ECO
proc eco_name {name} {
  global eco_prefix
  return ${eco_prefix}_[regsub -all {[^A-Za-z0-9_]} $name _]
}

# Give a new net a name of the ECO, apart from the cell names
proc eco_net_name {name} {
  return [eco_name $name]_net
}

# Note a net whose pins changed, for its wires to be routed again
proc touch_net {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# Build the block net that carries a net of the ECO netlist
# Registers and macros that the block already has are reused by name; every other
# driver is copied with its fan-in cone, back to registers, ports and ties.
proc eco_net {name} {
  global eco_master eco_pins eco_driver net_map new_cells new_registers scan_swap
  if {[info exists net_map($name)]} {
    return $net_map($name)
  }
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Take a port's own net
  if {![info exists eco_driver($name)]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "ECO net $name has no driver and is no port"
    }
    set net_map($name) [$bterm getNet]
    return $net_map($name)
  }
  lassign $eco_driver($name) inst pin

  # Reuse a register or macro of the block
  set old [$block findInst $inst]
  if {$old ne "NULL" && [is_state_master $eco_master($inst)]} {
    set iterm [$old findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [eco_net_name $name]]
      $iterm connect $net
    }
    touch_net $net
    set net_map($name) $net
    return $net
  }

  # Look through the ECO netlist's buffers, since the layout buffers for itself
  set master_name $eco_master($inst)
  if {[string match sg13g2_buf_* $master_name]} {
    set net_map($name) [eco_net [dict get $eco_pins($inst) A]]
    return $net_map($name)
  }

  # Reuse a block net that gives the same patterns, or its complement through an inverter
  if {[info exists ::word_nets] && ![is_state_master $master_name] && ![string match sg13g2_tie* $master_name]
      && ![reads_new_register $name]} {
    set word [eco_word $name]
    set ones [word_ones $word]
    if {$ones < $::pattern_bits / 16 || $ones > $::pattern_bits - $::pattern_bits / 16} {
      set word ""
    }
    if {$word ne "" && [info exists ::word_nets($word)]} {
      set net_map($name) $::word_nets($word)
      touch_net $net_map($name)
      return $net_map($name)
    }
    set complement [expr {$word eq "" ? "" : ~$word & $::pattern_mask}]
    if {$complement ne "" && [info exists ::word_nets($complement)]} {
      set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] [eco_name $inst]]
      lappend new_cells $inverter
      [$inverter findITerm A] connect $::word_nets($complement)
      set net [odb::dbNet_create $block [eco_net_name $name]]
      [$inverter findITerm Y] connect $net
      touch_net $::word_nets($complement)
      touch_net $net
      set net_map($name) $net
      return $net
    }
  }

  # Reuse a gate of the block that has the same function on the same nets
  if {![is_state_master $master_name]} {
    set inputs {}
    foreach {input input_net} $eco_pins($inst) {
      if {$input ne $pin} {
        lappend inputs $input [eco_net $input_net]
      }
    }
    set twin [twin_gate $master_name $pin $inputs]
    if {$twin ne ""} {
      touch_net $twin
      set net_map($name) $twin
      return $twin
    }
  }

  # Take an inverter of a new register's output from the register's own inverted output
  if {[string match sg13g2_inv_* $master_name]} {
    set source [dict get $eco_pins($inst) A]
    if {[info exists eco_driver($source)]} {
      lassign $eco_driver($source) register register_pin
      set old_register [$block findInst $register]
      set is_new [expr {$old_register eq "NULL" || [lsearch -exact $new_registers $old_register] >= 0}]
      if {$register_pin eq "Q" && $is_new && [dict exists [dict create {*}$scan_swap] $eco_master($register)]} {
        eco_net $source
        set net_map($name) [output_net [$block findInst $register] Q_N]
        touch_net $net_map($name)
        return $net_map($name)
      }
    }
  }

  # Copy the driver, a new register taking its scan twin under its own name
  # A register whose output the ECO netlist inverts takes the twin with an inverted output,
  # at double strength, since its outputs reach logic that legalization may have put far away.
  set swap [dict create {*}$scan_swap]
  if {[dict exists $swap $master_name]} {
    set master_name [dict get $swap $master_name]
    set q_net [dict get $eco_pins($inst) Q]
    if {[info exists ::eco_loads($q_net)]} {
      foreach load $::eco_loads($q_net) {
        if {[string match sg13g2_inv_* $eco_master([lindex $load 0])]} {
          set master_name sg13g2_sdfrbp_2
        }
      }
    }
    set copy [odb::dbInst_create $block [$db findMaster $master_name] [string map {[ \\[ ] \\]} $inst]]
    lappend new_registers $copy
  } elseif {[is_state_master $master_name]} {
    error "ECO register $inst of $master_name has no scan twin"
  } else {
    set copy [odb::dbInst_create $block [$db findMaster $master_name] [eco_name $inst]]
  }
  if {$copy eq "NULL"} {
    error "cannot create the ECO cell $inst"
  }
  lappend new_cells $copy
  set net [odb::dbNet_create $block [eco_net_name $name]]
  [$copy findITerm $pin] connect $net
  touch_net $net
  set net_map($name) $net

  # Copy the fan-in, leaving a register's clock and reset to the clock tree and reset taps
  foreach {input input_net} $eco_pins($inst) {
    if {$input eq $pin || ([[$copy getMaster] isSequential] && $input in {CLK RESET_B})} {
      continue
    }
    set iterm [$copy findITerm $input]
    if {[$iterm isOutputSignal]} {
      set output_net [odb::dbNet_create $block [eco_net_name $input_net]]
      $iterm connect $output_net
      set net_map($input_net) $output_net
      continue
    }
    $iterm connect [eco_net $input_net]
  }
  return $net
}

# Find a gate of the block with a master of the same function and the same input nets
# Nets count as the same when they come from one root through buffers only.
proc twin_gate {master_name output inputs} {
  set family [regsub {_[0-9]+$} $master_name ""]
  set roots {}
  foreach {input net} $inputs {
    lappend roots $input [buffer_root $net]
  }
  lassign $inputs first_pin first_net
  foreach net [buffer_tree [buffer_root $first_net]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne $first_pin || [regsub {_[0-9]+$} [[$inst getMaster] getName] ""] ne $family} {
        continue
      }
      set same 1
      foreach {input root} $roots {
        set other [[$inst findITerm $input] getNet]
        if {$other eq "NULL" || [buffer_root $other] ne $root} {
          set same 0
          break
        }
      }
      set result [[$inst findITerm $output] getNet]
      if {$same && $result ne "NULL"} {
        puts "Reused [$inst getName] for a $master_name"
        return $result
      }
    }
  }
  return ""
}

# Give a block net with the complement of an ECO net, with as few new cells as possible
# An inverter of the ECO netlist on either side of the net gives the complement, and a gate
# with a complementary cell is copied as that cell. Only otherwise does a new inverter follow.
proc complement_net {name} {
  global eco_driver eco_master eco_pins eco_loads new_cells
  set block [ord::get_db_block]
  set complements {nand2 and2 and2 nand2 nor2 or2 or2 nor2 nand3 and3 and3 nand3 nor3 or3 or3 nor3
    nand4 and4 and4 nand4 nor4 or4 or4 nor4 xor2 xnor2 xnor2 xor2 a21oi a21o a21o a21oi}
  if {[info exists eco_driver($name)]} {
    lassign $eco_driver($name) inst pin
    if {[string match sg13g2_inv_* $eco_master($inst)]} {
      return [eco_net [dict get $eco_pins($inst) A]]
    }
  }
  if {[info exists eco_loads($name)]} {
    foreach load $eco_loads($name) {
      lassign $load inst pin
      if {[string match sg13g2_inv_* $eco_master($inst)] && [dict exists $eco_pins($inst) Y]} {
        return [eco_net [dict get $eco_pins($inst) Y]]
      }
    }
  }
  if {[info exists eco_driver($name)]} {
    lassign $eco_driver($name) inst pin
    if {[regexp {^sg13g2_([a-z0-9]+)_[0-9]+$} $eco_master($inst) match family] && [dict exists $complements $family]} {
      set twin [dict get $complements $family]
      set master [[ord::get_db] findMaster sg13g2_${twin}_1]
      set gate [odb::dbInst_create $block $master [eco_name ${inst}_complement]]
      lappend new_cells $gate
      set output [odb::dbNet_create $block [eco_net_name ${name}_complement]]
      foreach {input input_net} $eco_pins($inst) {
        if {$input eq $pin} {
          continue
        }
        [$gate findITerm $input] connect [eco_net $input_net]
      }
      [$gate findITerm [expr {[regexp {^(nand|nor|xnor|a21oi)} $twin] ? "Y" : "X"}]] connect $output
      touch_net $output
      puts "Complement of $name: a copy of $inst as sg13g2_${twin}_1"
      return $output
    }
  }
  set net [eco_net $name]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] [eco_name ${name}_inverted]]
  lappend new_cells $inverter
  [$inverter findITerm A] connect $net
  set output [odb::dbNet_create $block [eco_net_name ${name}_inverted]]
  [$inverter findITerm Y] connect $output
  touch_net $output
  return $output
}

# Collect the fan-in registers of a net of the ECO netlist
proc eco_cone_registers {name {seen {}}} {
  global eco_master eco_pins eco_driver
  if {![info exists eco_driver($name)]} {
    return {}
  }
  lassign $eco_driver($name) inst pin
  if {[is_state_master $eco_master($inst)]} {
    return [list $inst]
  }
  set found {}
  foreach {input input_net} $eco_pins($inst) {
    if {$input ne $pin && [lsearch -exact $seen $input_net] < 0} {
      lappend seen $input_net
      lappend found {*}[eco_cone_registers $input_net $seen]
    }
  }
  return [lsort -unique $found]
}

# Find the ECO netlist's gate that joins a register's output with new logic
# The search looks through inverters and buffers on the output. Returns the gate, its pin on
# the register's net, its output pin and the number of inverters passed on the way.
proc eco_join_gate {register pin} {
  global eco_pins eco_loads eco_master
  set block [ord::get_db_block]
  set pending [list [list [dict get $eco_pins($register) $pin] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach load $eco_loads($net) {
      lassign $load inst input
      set master_name $eco_master($inst)
      if {[is_state_master $master_name]} {
        continue
      }
      if {[regexp {^sg13g2_(inv|buf)_} $master_name match kind]} {
        set output [expr {$kind eq "inv" ? "Y" : "X"}]
        set next [expr {$kind eq "inv" ? $inversions + 1 : $inversions}]
        lappend pending [list [dict get $eco_pins($inst) $output] $next]
        continue
      }
      set master [[ord::get_db] findMaster $master_name]
      foreach {other other_net} $eco_pins($inst) {
        if {$other eq $input || [[$master findMTerm $other] getIoType] eq "OUTPUT"} {
          continue
        }
        foreach source [eco_cone_registers $other_net] {
          if {[$block findInst $source] eq "NULL"} {
            foreach {output output_net} $eco_pins($inst) {
              if {[[$master findMTerm $output] getIoType] eq "OUTPUT"} {
                return [list $inst $input $output $inversions]
              }
            }
          }
        }
      }
    }
  }
  error "no gate joins $register/$pin with new logic"
}

# Connect a clock gate of the block to the enable that the ECO netlist gives it
proc follow_gate_enable {name} {
  global eco_pins
  set gate [[ord::get_db_block] findInst $name]
  set gate_pin [$gate findITerm GATE]
  set old_enable [$gate_pin getNet]
  set enable_net [eco_net [dict get $eco_pins($name) GATE]]
  if {$enable_net ne $old_enable} {
    $gate_pin disconnect
    $gate_pin connect $enable_net
    touch_net $old_enable
    touch_net $enable_net
  }
  puts "Enable of $name: [$old_enable getName] -> [$enable_net getName]"
}

# Find the net of a pin's output, or make one
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [eco_net_name [$inst getName]_$pin]]
    $iterm connect $net
  }
  return $net
}

# Give the centre of an instance terminal in database units
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Place the new cells at the mean of the pins they connect
# Pins of placed cells count from the start, and new cells join in as they get a place.
proc spread_new_cells {cells} {
  set block [ord::get_db_block]
  set known [dict create]
  for {set round 0} {$round < 12} {incr round} {
    foreach inst $cells {
      if {[info exists ::anchored_cells] && [dict exists $::anchored_cells [$inst getName]]} {
        continue
      }
      set x_sum 0.0
      set y_sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ([[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD})} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $known [$neighbour getName]]} {
            lassign [dict get $known [$neighbour getName]] x y
          } elseif {[lsearch -exact $cells $neighbour] < 0 && [$neighbour isPlaced]} {
            lassign [iterm_center $other] x y
          } else {
            continue
          }
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
          incr count
        }
      }
      if {$count > 0} {
        dict set known [$inst getName] [list [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]]
      }
    }
  }
  foreach inst $cells {
    if {[info exists ::anchored_cells] && [dict exists $::anchored_cells [$inst getName]]} {
      continue
    }
    if {![dict exists $known [$inst getName]]} {
      error "no placed neighbour for [$inst getName]"
    }
    lassign [dict get $known [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# Remove the fillers around some cells, so that legalization finds room beside them
proc clear_fillers {cells margin_x margin_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - round($margin_x * $dbu)}] [expr {$y - round($margin_y * $dbu)}] \
      [expr {$x + round($margin_x * $dbu)}] [expr {$y + round($margin_y * $dbu)}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "Fillers removed: $removed"
}

# Legalize the new cells with every other cell locked
proc place_new_cells {cells} {
  set block [ord::get_db_block]
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst isPlaced]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
}

# Measure from a cell to a point in microns
proc distance_to {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] ix iy
  return [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}]
}

# List the nets of a buffer tree that carry the root's value
# Buffers and inverter pairs are followed, and a net behind an odd number of inverters is
# left out, since it has the other polarity.
proc buffer_tree {root} {
  set nets [list $root]
  set seen [dict create [$root getName] 1]
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master_name]} {
        set next [[$inst findITerm X] getNet]
        set next_inverted $inverted
      } elseif {[string match sg13g2_inv_* $master_name]} {
        set next [[$inst findITerm Y] getNet]
        set next_inverted [expr {!$inverted}]
      } else {
        continue
      }
      if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
        continue
      }
      dict set seen [$next getName] 1
      if {!$next_inverted} {
        lappend nets $next
      }
      lappend pending [list $next $next_inverted]
    }
  }
  return $nets
}

# Trace a net up through buffers to the net its tree starts from
proc buffer_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "buffer chain too long at [$net getName]"
}

# Count the input pins on a net
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Give the mean place of a net's loads
proc net_center {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [iterm_center $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  return [list [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]]
}

# Connect a pin to the nearest net of a tree that has room for another load
# With every net full, the nearest takes it, and the new loads are buffered later.
proc tap_tree {iterm nets limit} {
  lassign [[$iterm getInst] getLocation] x y
  set roomy {}
  foreach net $nets {
    if {[net_loads $net] < $limit} {
      lappend roomy $net
    }
  }
  if {[llength $roomy] > 0} {
    set nets $roomy
  }
  set best ""
  set best_distance 0
  foreach net $nets {
    lassign [net_center $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  touch_net $best
  return $best
}

# Find the clock gates of the block that drive some registers
proc register_gates {registers} {
  set block [ord::get_db_block]
  set gates {}
  foreach name $registers {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    for {set level 0} {$level < 32} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[$driver findITerm GCLK] ne "NULL"} {
        lappend gates $driver
        break
      }
      if {![is_repeater $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [lsort -unique $gates]
}

# Find the block's clock gates that stand for a new register's gate in the ECO netlist
# A gate of the ECO netlist is matched through the old registers that it, or a gate on the
# same enable, clocks; their gates in the block open on the same enable.
proc matching_gates {register} {
  global eco_pins eco_driver eco_loads eco_master
  set block [ord::get_db_block]
  set clock_net [dict get $eco_pins($register) CLK]
  lassign $eco_driver($clock_net) gate
  if {[regexp {^(\w+)\.u_icg\.} $gate match unit]} {
    return [unit_gates $unit]
  }
  set enable [eco_buffer_root [dict get $eco_pins($gate) GATE]]
  set siblings {}
  foreach other [array names eco_master] {
    if {![string match sg13g2_slgcp_* $eco_master($other)] || [eco_buffer_root [dict get $eco_pins($other) GATE]] ne $enable} {
      continue
    }
    set gclk [dict get $eco_pins($other) GCLK]
    foreach sink $eco_loads($gclk) {
      set name [lindex $sink 0]
      set old [$block findInst $name]
      if {$old ne "NULL" && [lsearch -exact $::new_registers $old] < 0} {
        lappend siblings $name
      }
    }
  }
  if {[llength $siblings] == 0} {
    error "no old register shares the clock gate of $register"
  }
  return [register_gates $siblings]
}

# Trace a net of the ECO netlist back through its buffers
proc eco_buffer_root {name} {
  global eco_driver eco_master eco_pins
  while {[info exists eco_driver($name)]} {
    set inst [lindex $eco_driver($name) 0]
    if {![string match sg13g2_buf_* $eco_master($inst)]} {
      break
    }
    set name [dict get $eco_pins($inst) A]
  }
  return $name
}

# Hang a new register on the nearest leaf of its gates with a free sink slot
# Where those leaves are full, the register joins a leaf of the gate that clocks those gates,
# which is open whenever they are, and holds its value through an enable multiplexer.
proc join_clock_leaf {inst gates limit} {
  global eco_prefix
  set block [ord::get_db_block]
  set leaves {}
  foreach gate $gates {
    foreach leaf [gate_leaves $gate] {
      if {[lindex $leaf 1] < $limit && [register_leaf $leaf]} {
        lappend leaves [lindex $leaf 0]
      }
    }
  }
  if {[llength $leaves] > 0} {
    set net [tap_tree [$inst findITerm CLK] $leaves $limit]
    puts "Clock leaf of [$inst getName]: [$net getName], now [net_loads $net] sinks"
    return {}
  }

  # Find the parent gate and the enable of the full gates
  set gate [lindex $gates 0]
  set parents [register_gates_of_pin [$gate findITerm CLK]]
  foreach parent $parents {
    foreach leaf [gate_leaves $parent] {
      if {[lindex $leaf 1] < $limit && [register_leaf $leaf]} {
        lappend leaves [lindex $leaf 0]
      }
    }
  }
  if {[llength $leaves] == 0} {
    foreach leaf [clock_root_leaves [[$block findBTerm [clock_port [$gate findITerm CLK]]] getNet]] {
      if {[lindex $leaf 1] < $limit} {
        lappend leaves [lindex $leaf 0]
      }
    }
  }
  set net [tap_tree [$inst findITerm CLK] $leaves $limit]
  set enable [[$gate findITerm GATE] getNet]

  # Hold the register through a multiplexer on that enable
  set d_pin [$inst findITerm D]
  set data [$d_pin getNet]
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] [eco_name [$inst getName]_hold]]
  set mux_net [odb::dbNet_create $block [eco_net_name [$inst getName]_hold]]
  $d_pin disconnect
  $d_pin connect $mux_net
  [$mux findITerm X] connect $mux_net
  [$mux findITerm A1] connect $data
  [$mux findITerm A0] connect [output_net $inst Q]
  [$mux findITerm S] connect $enable
  touch_net $mux_net
  touch_net $enable
  touch_net $data
  puts "Clock leaf of [$inst getName]: [$net getName], held by [$enable getName]"
  return [list $mux]
}

# List the leaves of a clock's ungated tree with their sink loads
proc clock_root_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm GCLK] eq "NULL"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net $loads]
    }
  }
  return $leaves
}

# Find the clock gates above a clock pin
proc register_gates_of_pin {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 32} {incr level} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return [list $driver]
    }
    if {![is_repeater $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no clock gate above [[$iterm getInst] getName]"
}

# Put a new register into the chain of its nearest scan flop, right after it
# Only flops of the same clock whose output feeds the next scan input straight, or the scan
# output port, are taken, so that no repair buffer is left on the old link.
proc stitch_new_register {inst scan_masters clock} {
  global stitch_candidates
  set block [ord::get_db_block]
  if {![info exists stitch_candidates]} {
    set stitch_candidates {}
    foreach other [$block getInsts] {
      if {[lsearch -exact $scan_masters [[$other getMaster] getName]] < 0} {
        continue
      }
      set q_net [[$other findITerm Q] getNet]
      if {$q_net eq "NULL" || [[$other findITerm SCD] getNet] eq "NULL" || [clock_port [$other findITerm CLK]] ne $clock} {
        continue
      }
      set direct [llength [$q_net getBTerms]]
      foreach iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          incr direct
        }
      }
      if {$direct == 1} {
        lappend stitch_candidates $other
      }
    }
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set best ""
  set best_distance 0
  foreach other $stitch_candidates {
    set distance [distance_to $other $x $y]
    if {[[$other findITerm CLK] getNet] ne $clock_net} {
      set distance [expr {$distance + 10000.0}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set q_net [[$best findITerm Q] getNet]
  set own_q [output_net $inst Q]
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $own_q
    }
  }
  foreach bterm [$q_net getBTerms] {
    $bterm disconnect
    $bterm connect $own_q
  }
  [$inst findITerm SCD] connect $q_net
  lappend stitch_candidates $inst
  touch_net $q_net
  touch_net $own_q
  puts [format "Scan: %s after %s, %.1f um" [$inst getName] [$best getName] [distance_to $best $x $y]]
}

# Find the block's reset net for a new register, from an old register on its reset in the ECO netlist
proc reset_net {register} {
  global eco_pins eco_loads
  set block [ord::get_db_block]
  set reset [dict get $eco_pins($register) RESET_B]
  foreach load $eco_loads($reset) {
    set old [$block findInst [lindex $load 0]]
    if {$old ne "NULL" && [lindex $load 1] eq "RESET_B"} {
      return [[$old findITerm RESET_B] getNet]
    }
  }
  error "no old register shares the reset of $register"
}

# Find the worst hold slack into a pin over some scenes
proc pin_hold_slack {iterm scenes} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set worst ""
  foreach scene $scenes {
    foreach path [find_timing_paths -to [get_pins $name] -path_delay min -corner $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Put a delay cell ahead of the new registers' inputs and scan links that are short of hold
proc delay_short_links {registers scenes margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set delays {}
  set links {}
  foreach inst $registers {
    lappend links [$inst findITerm SCD] [$inst findITerm D]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend links $iterm
      }
    }
  }
  foreach scd [lsort -unique $links] {
    set inst [$scd getInst]
    set slack [pin_hold_slack $scd $scenes]
    if {$slack eq "" || $slack >= $margin} {
      continue
    }
    set net [$scd getNet]
    set delay [odb::dbInst_create $block $master [eco_name [$inst getName]_[[$scd getMTerm] getName]_delay]]
    set delayed [odb::dbNet_create $block [eco_net_name [$inst getName]_[[$scd getMTerm] getName]_delay]]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $scd disconnect
    $scd connect $delayed
    touch_net $delayed
    lappend delays $delay
    puts [format "Input %s/%s delayed, hold slack %.3f ns" [$inst getName] [[$scd getMTerm] getName] $slack]
  }
  return $delays
}

# Route the touched nets again, from their old wires' removal to the detailed route
proc route_touched {report} {
  global touched_nets
  dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets to route again: [dict size $touched_nets]"
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
  set touched_nets [dict create]
}

# Drive the far loads of new registers through a strong buffer beside each register
# Returns the buffers, each with its register. The register's own hold logic stays on it.
proc buffer_far_loads {pattern} {
  global new_cells new_registers
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set far_buffers {}
  foreach inst $new_registers {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set own {}
    set pending [list [[$inst findITerm D] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [lsearch -exact $new_cells $driver] >= 0 && ![[$driver getMaster] isSequential]
            && [lsearch -exact $own $driver] < 0} {
          lappend own $driver
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend pending [$input getNet]
            }
          }
        }
      }
    }
    foreach pin {Q Q_N} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set far {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0 && [lsearch -exact $own [$iterm getInst]] < 0} {
          lappend far $iterm
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      set buffer [odb::dbInst_create $block $buffer_master [eco_name [$inst getName]_${pin}_far]]
      set output [odb::dbNet_create $block [eco_net_name [$inst getName]_${pin}_far]]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
      }
      touch_net $output
      lappend far_buffers [list $buffer $inst]
      lappend new_cells $buffer
    }
  }
  return $far_buffers
}

# Move the new cells' loads on tight nets of the block behind a buffer of their own
# A new load on a net of the block slows the block's own paths through that net, and the
# ECO may not resize the block's cells, so a buffer beside the new loads leaves the old
# net with one load in their place. Only nets with less setup slack than the margin are
# buffered, each buffer being a new cell.
proc isolate_new_loads {cells margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict lappend nets [$net getName] $iterm
    }
  }
  set buffers {}
  dict for {name loads} $nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [lsearch -exact $cells [$driver getInst]] >= 0} {
      continue
    }
    set pin_name [string map {[ \\[ ] \\]} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    set buffer [odb::dbInst_create $block $master [eco_name ${name}_isolated]]
    set output [odb::dbNet_create $block [eco_net_name ${name}_isolated]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    touch_net $net
    touch_net $output
    lappend buffers $buffer
    puts [format "New loads of %s moved behind a buffer: %d, slack %.3f ns" $name [llength $loads] $slack]
  }
  return $buffers
}

# Size the new cells for setup on the routed wires, every old cell held
# Copied logic keeps the sizes that synthesis chose for short wires. Only sizing is allowed,
# so the count of added cells stays as it is, and the resized cells are placed again.
proc size_new_cells {cells margin} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set masters [dict create]
  foreach inst $cells {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence size -setup_margin $margin -skip_pin_swap -skip_gate_cloning
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set resized {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
      lappend resized $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [lsearch -exact {POWER GROUND} [[$iterm getNet] getSigType]] < 0} {
          touch_net [$iterm getNet]
        }
      }
    }
  }
  puts "New cells resized for setup: [llength $resized]"
  return $resized
}

# Tell whether a pin's fan-out reaches a register's data, through logic only
proc reaches_register {iterm register {depth 0}} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return [expr {$inst eq $register}]
  }
  if {$depth > 24} {
    error "fan-out of [$inst getName] too deep to follow"
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [reaches_register $load $register [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Move a register's functional loads to a new net, leaving its own next state on the old one
# A gate that feeds both keeps its old input and is copied onto the new net for its other loads.
# New cells stay on the old net, since the new logic itself may read the register through a
# gate of the block.
proc move_loads {net new_net register} {
  set block [ord::get_db_block]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $::new_cells $inst] >= 0 || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    if {![reaches_register $iterm $register]} {
      $iterm disconnect
      $iterm connect $new_net
      incr moved
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      continue
    }

    # Copy a shared gate for the loads that do not lead back
    set copy ""
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal] || [lsearch -exact $::new_cells [$load getInst]] >= 0
            || [reaches_register $load $register]} {
          continue
        }
        if {$copy eq ""} {
          set copy [odb::dbInst_create $block [$inst getMaster] [eco_name [$inst getName]_split]]
          lappend ::new_cells $copy
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              [$copy findITerm [[$input getMTerm] getName]] connect [expr {$input eq $iterm ? $new_net : [$input getNet]}]
            }
          }
        }
        set copy_output [output_net $copy [[$output getMTerm] getName]]
        $load disconnect
        $load connect $copy_output
        touch_net [$output getNet]
        touch_net $copy_output
        incr moved
      }
    }
    if {$copy ne ""} {
      puts "Split [$inst getName] between [$register getName] and the new net"
    }
  }
  touch_net $net
  touch_net $new_net
  return $moved
}

# List the register and clock gate inputs that the new registers reach through logic
proc changed_endpoints {} {
  global eco_master eco_pins eco_loads
  set block [ord::get_db_block]
  set pending {}
  foreach inst [array names eco_master] {
    if {[dict exists $eco_pins($inst) Q] && [$block findInst $inst] eq "NULL"} {
      lappend pending [dict get $eco_pins($inst) Q]
    }
  }
  set seen [dict create]
  set endpoints {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net] || ![info exists eco_loads($net)]} {
      continue
    }
    dict set seen $net 1
    foreach load $eco_loads($net) {
      lassign $load inst pin
      if {[is_state_master $eco_master($inst)]} {
        if {[$block findInst $inst] ne "NULL" || [string match *clockgate* $inst]} {
          lappend endpoints [list $inst $pin]
        }
        continue
      }
      foreach {output output_net} $eco_pins($inst) {
        if {[[[[ord::get_db] findMaster $eco_master($inst)] findMTerm $output] getIoType] eq "OUTPUT"} {
          lappend pending $output_net
        }
      }
    }
  }
  return [lsort -unique $endpoints]
}

# Find the block's pins that stand for an input of the ECO netlist
# A register is found by name. An inferred clock gate is found through the old registers it
# clocks, since gate names follow synthesis order.
proc block_endpoint {inst pin} {
  global eco_pins eco_loads
  set block [ord::get_db_block]
  if {![string match *clockgate* $inst]} {
    return [list [[$block findInst $inst] findITerm $pin]]
  }
  set registers {}
  foreach sink $eco_loads([dict get $eco_pins($inst) GCLK]) {
    set old [$block findInst [lindex $sink 0]]
    if {$old ne "NULL" && [lsearch -exact $::new_registers $old] < 0} {
      lappend registers [lindex $sink 0]
    }
  }
  set pins {}
  foreach gate [register_gates $registers] {
    lappend pins [$gate findITerm $pin]
  }
  return $pins
}

# Read the output functions of the cells from the slow corner's Liberty
# Each becomes a Tcl expression over an array of pin values, so that words of random
# patterns can run through the gates.
proc read_cell_functions {path} {
  global cell_function
  set channel [open $path r]
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line match cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line match pin]} {
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line match text]} {
      if {[regexp {IQ|int_} $text]} {
        continue
      }
      set text [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$v(\1)}]
      set cell_function($cell,$pin) [string map {! ~ * & + |} $text]
    }
  }
  close $channel
}

# Tell whether a net of the ECO netlist depends on a register that the block lacks
# Only nets without such a register may stand for block nets by their patterns, because a new
# register's effect can hide behind conditions that random patterns rarely meet.
proc reads_new_register {name} {
  global eco_driver eco_master eco_pins new_reads
  if {[info exists new_reads($name)]} {
    return $new_reads($name)
  }
  set result 0
  if {[info exists eco_driver($name)]} {
    lassign $eco_driver($name) inst pin
    if {[is_state_master $eco_master($inst)]} {
      set block_inst [[ord::get_db_block] findInst $inst]
      set result [expr {[dict exists $eco_pins($inst) Q] && ($block_inst eq "NULL" || [lsearch -exact $::new_registers $block_inst] >= 0)}]
    } else {
      foreach {input input_net} $eco_pins($inst) {
        if {$input ne $pin && [reads_new_register $input_net]} {
          set result 1
          break
        }
      }
    }
  }
  set new_reads($name) $result
  return $result
}

# Count the ones of a pattern word
# Words with few ones or few zeros, such as a wide AND gives, say little about a net, so
# only balanced words are matched.
proc word_ones {word} {
  set ones 0
  while {$word != 0} {
    set ones [expr {$ones + [string length [string map {0 ""} [format %llb [expr {$word & 0xFFFFFFFF}]]]]}]
    set word [expr {$word >> 32}]
  }
  return $ones
}

# Give a leaf of the logic its random pattern word, by the name of its register pin or port
proc leaf_word {key} {
  global leaf_words pattern_bits
  if {![info exists leaf_words($key)]} {
    set word 0
    for {set bit 0} {$bit < $pattern_bits} {incr bit 16} {
      set word [expr {($word << 16) | int(rand() * 65536)}]
    }
    set leaf_words($key) $word
  }
  return $leaf_words($key)
}

# Evaluate a cell's output from its input words
proc cell_word {master pin values} {
  global cell_function pattern_mask
  if {![info exists cell_function($master,$pin)]} {
    error "no function for $master/$pin"
  }
  array set v $values
  return [expr "($cell_function($master,$pin)) & $pattern_mask"]
}

# Find the pattern word of a net of the ECO netlist
proc eco_word {name} {
  global eco_words eco_driver eco_master eco_pins pattern_mask
  if {[info exists eco_words($name)]} {
    return $eco_words($name)
  }
  if {![info exists eco_driver($name)]} {
    set eco_words($name) [leaf_word port/$name]
    return $eco_words($name)
  }
  lassign $eco_driver($name) inst pin
  set master $eco_master($inst)
  if {[is_state_master $master]} {
    if {$pin eq "Q_N"} {
      set eco_words($name) [expr {~[leaf_word $inst/Q] & $pattern_mask}]
    } else {
      set eco_words($name) [leaf_word $inst/$pin]
    }
    return $eco_words($name)
  }
  set values {}
  foreach {input input_net} $eco_pins($inst) {
    if {$input ne $pin} {
      lappend values $input [eco_word $input_net]
    }
  }
  set eco_words($name) [cell_word $master $pin $values]
  return $eco_words($name)
}

# Find the pattern word of a block net, indexing it by its word
# Of several nets with one word, the index keeps one with room for more loads.
proc block_word {net} {
  global block_words word_nets pattern_mask
  set name [$net getName]
  if {[info exists block_words($name)]} {
    return $block_words($name)
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    set word [leaf_word port/[expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : $name}]]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isSequential] || [$master isBlock]} {
      if {$pin eq "Q_N"} {
        set word [expr {~[leaf_word [netlist_name $inst]/Q] & $pattern_mask}]
      } else {
        set word [leaf_word [netlist_name $inst]/$pin]
      }
    } else {
      set values {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend values [[$iterm getMTerm] getName] [block_word [$iterm getNet]]
        }
      }
      set word [cell_word [$master getName] $pin $values]
      if {![info exists word_nets($word)]
          || ([net_loads $word_nets($word)] >= $::design_max_fanout && [net_loads $net] < [net_loads $word_nets($word)])} {
        set word_nets($word) $net
      }
    }
  }
  set block_words($name) $word
  return $word
}

# Pull new registers to within a distance of their clock gate
# A register placed by its data alone can end far from the leaves it may join, and the long
# leaf wire then breaks the clock slew limit.
proc pull_to_gates {registers reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $registers {
    set gate [lindex [matching_gates [netlist_name $inst]] 0]
    lassign [$gate getLocation] gx gy
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $gx, $y - $gy) / $dbu}]
    if {$distance > $reach} {
      set scale [expr {$reach / $distance}]
      $inst setLocation [expr {round($gx + ($x - $gx) * $scale)}] [expr {round($gy + ($y - $gy) * $scale)}]
    }
  }
}

# Keep the nets that new cells load within the fanout limit, and new logic off tight nets
# A new load first moves to a net of the same buffer tree that has room. Where none has, a
# buffer takes the new loads and enough old ones that the net itself ends within the limit.
# New logic on a net that was tight before the ECO goes behind a buffer placed beside the
# net's driver, so that the net gains one short load and the block's path through it keeps
# its slack. Loading such a net up to the fanout limit took 1.4 ns from the packet reader.
proc relieve_fanout {cells limit} {
  global anchored_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffers {}
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isInputSignal]
          && ([net_loads $net] > $limit || [tight_logic_loads $net $cells] ne "")} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set tight [expr {[tight_logic_loads $net $cells] ne ""}]
    set moving {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $cells [$iterm getInst]] >= 0} {
        lappend moving $iterm
      }
    }

    # Move new loads onto roomy nets of the tree that have slack to spare
    set tree [buffer_tree [buffer_root $net]]
    foreach iterm $moving {
      if {!$tight && [net_loads $net] <= $limit} {
        break
      }
      set roomy {}
      foreach other $tree {
        if {$other ne $net && [net_loads $other] < $limit && ![is_tight_net $other]} {
          lappend roomy $other
        }
      }
      if {[llength $roomy] == 0} {
        continue
      }
      $iterm disconnect
      tap_tree $iterm $roomy $limit
    }
    set taken {}
    if {$tight} {
      set taken [tight_logic_loads $net $cells]
    }
    foreach iterm $moving {
      if {[$iterm getNet] eq $net && [lsearch -exact $taken $iterm] < 0 && [net_loads $net] > $limit} {
        lappend taken $iterm
      }
    }
    if {[llength $taken] == 0} {
      touch_net $net
      puts "Moved new loads of $name within its buffer tree"
      continue
    }

    # Buffer the rest with the old loads nearest to them, at most the limit on each buffer
    lassign [iterm_center [lindex $taken 0]] x y
    set old {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $taken $iterm] < 0 && [lsearch -exact $cells [$iterm getInst]] < 0} {
        lassign [iterm_center $iterm] ox oy
        lappend old [list [expr {abs($ox - $x) + abs($oy - $y)}] $iterm]
      }
    }
    set loads [net_loads $net]
    foreach item [lsort -real -index 0 $old] {
      set count [llength $taken]
      if {$loads - $count + ($count + $limit - 1) / $limit <= $limit} {
        break
      }
      lappend taken [lindex $item 1]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    for {set start 0} {$start < [llength $taken]} {incr start $limit} {
      set buffer [odb::dbInst_create $block $master [eco_name ${name}_buffer_$start]]
      set output [odb::dbNet_create $block [eco_net_name ${name}_buffered_$start]]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach iterm [lrange $taken $start [expr {$start + $limit - 1}]] {
        $iterm disconnect
        $iterm connect $output
      }
      if {$tight && $driver ne ""} {
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        dict set anchored_cells [$buffer getName] 1
      }
      touch_net $output
      lappend buffers $buffer
    }
    touch_net $net
    puts [format "Buffered %d loads of %s, %d left on it%s" [llength $taken] $name [net_loads $net] \
      [expr {$tight ? ", base slack [format %.3f $::base_slack($name)] ns" : ""}]]
  }
  return $buffers
}

# List the new logic's loads on a block net that was tight before the ECO
# Registers' reset, scan and clock pins follow their own trees and stay as they are. A single
# new load is left on the net, since a buffer in its place would load the net just the same.
proc tight_logic_loads {net cells} {
  set loads {}
  if {![is_tight_net $net]} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [lsearch -exact $cells $driver] >= 0} {
      return {}
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $cells $inst] >= 0 && ![[$inst getMaster] isSequential]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    return {}
  }
  return $loads
}
