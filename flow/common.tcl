# Shared procedures of the layout scripts

# Read the slow corner's timing views
proc read_libraries {} {
  global slow_libs
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Read the slow and fast corners' timing views
proc read_corner_libraries {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# Time both modes at both corners
# Shift mode drives the reset ports and scan enable straight to the registers, so its paths
# need repairs that functional timing alone never asks for.
proc read_modes {} {
  global sdc_file shift_sdc_file slow_libs fast_libs
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $shift_sdc_file
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
}

# Find the worst setup or hold slack of one scene
proc scene_slack {scene delay} {
  set ends [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

# Tell buffers and inverters from other cells
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# List the leaves of a clock gate's tree with their sink loads
# A leaf is a net of the gate's own tree, reached through buffers and inverters, that drives
# sinks. Gates nested below end the walk, since their leaves open on another enable.
proc gate_leaves {gate} {
  set leaves {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $net $loads $sinks]
    }
  }
  return $leaves
}

# Find the clock gate of a unit
proc unit_gate {unit} {
  return [lindex [unit_gates $unit] 0]
}

# Find the clock gate of a unit and the copies that split its leaves
proc unit_gates {unit} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${unit}\[./\]u_icg\[./\]" [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Find the clock gate above a clock pin, through buffers and inverters
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return ""
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Find the gates under which a unit keeps its reserve of sink slots
# A unit with a gate of its own keeps it there. A memory wrapper keeps it under the gates that
# clock its read-data capture registers.
proc reserve_gates {unit} {
  set gates [unit_gates $unit]
  if {[llength $gates] > 0} {
    return $gates
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^${unit}\[./\]rd_data" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set gate [gate_above [$inst findITerm CLK]]
    if {$gate ne "" && [lsearch -exact $gates $gate] < 0} {
      lappend gates $gate
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Tell a leaf that clocks registers from a net that only feeds the clock gates below it
# A register on such a net is clocked a gate's delay ahead of every other register.
proc register_leaf {leaf} {
  foreach iterm [lindex $leaf 2] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
      return 1
    }
  }
  return 0
}

# Add up the free sink slots of the register leaves under some units' reserve gates
# Each leaf's free slots are the fan-out limit less its loads.
proc free_slots {units limit} {
  set free 0
  foreach unit $units {
    foreach gate [reserve_gates $unit] {
      foreach leaf [gate_leaves $gate] {
        if {[register_leaf $leaf]} {
          incr free [expr {max(0, $limit - [lindex $leaf 1])}]
        }
      }
    }
  }
  return $free
}

# Expand port patterns to names
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

# Add up cell areas in square microns
proc instance_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Collect the cells of some units
proc unit_members {unit_of units} {
  set block [ord::get_db_block]
  set found {}
  dict for {name unit} $unit_of {
    if {[lsearch -exact $units $unit] >= 0} {
      lappend found [$block findInst $name]
    }
  }
  return $found
}

# Assign every cell to a unit, by name or else by its neighbours
# A flat netlist names only the registers by their unit, so each unnamed cell takes the unit
# that most of its neighbours have; nets of many pins (clocks, resets, enables) are skipped.
proc assign_units {units} {
  set block [ord::get_db_block]
  set pattern "^([join $units |])\[./\]"
  set unit_of [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp $pattern [$inst getName] match unit]} {
      dict set unit_of [$inst getName] $unit
    } else {
      lappend open $inst
    }
  }
  for {set round 0} {$round < 40 && [llength $open] > 0} {incr round} {
    set still_open {}
    set found [dict create]
    foreach inst $open {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[dict exists $unit_of $name]} {
            dict incr votes [dict get $unit_of $name]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend still_open $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set found [$inst getName] $best
    }
    set unit_of [dict merge $unit_of $found]
    if {[llength $still_open] == [llength $open]} {
      break
    }
    set open $still_open
  }
  return $unit_of
}

# Put loose cells into the region they stand in
# Legalization keeps cells without a group out of every region, so buffers that repairs add
# inside a region join its group first.
proc join_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] > 0} {
      lappend regions [list [$region getBoundaries] [lindex $groups 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach entry $regions {
      lassign $entry boxes group
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "Region members added: $joined"
}

# Trace a clock pin back to its port
proc clock_port {iterm} {
  for {set level 0} {$level < 32} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Find the macro pin behind a register input, through buffers and inverters
proc macro_driver {iterm} {
  for {set level 0} {$level < 4} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# List the read-data capture registers with the macro pins they sample
proc capture_registers {} {
  global north_row south_row capture_register_pattern
  set pattern "^([join [concat $north_row $south_row] |])\[./\]$capture_register_pattern"
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set pin [macro_driver [$inst findITerm D]]
    if {$pin ne ""} {
      lappend pairs [list $inst $pin]
    }
  }
  return $pairs
}

# Measure from a macro pin to a register's data pin
proc pin_distance {pin register} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set from [$pin getBBox]
  set to [[$register findITerm D] getBBox]
  return [expr {(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / double($dbu)}]
}
