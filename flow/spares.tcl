# Spare cell islands of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_libraries
read_db $flow_dir/global.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Count the logic cells that the spares are sized from
# Buffers, ties and inverters that only drive inverters are left out, as in the synthesis records.
proc drives_only_inverters {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![string match sg13g2_inv_* [[[$load getInst] getMaster] getName]]} {
        return 0
      }
    }
    return [expr {[llength [[$iterm getNet] getBTerms]] == 0}]
  }
  return 0
}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_tie* $name]} {
    continue
  }
  if {[string match sg13g2_buf_* $name] ||
      ([string match sg13g2_inv_* $name] && [drives_only_inverters $inst])} {
    continue
  }
  incr logic_cells
}

# Keep islands off the macros and their keep-out
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {round($spare_macro_clearance * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set island_width [expr {round($spare_island_width * $dbu)}]
set island_height [expr {$spare_island_rows * $row_height}]
proc island_fits {x y} {
  global blocked core island_width island_height
  if {$x < [$core xMin] || $y < [$core yMin] ||
      $x + $island_width > [$core xMax] || $y + $island_height > [$core yMax]} {
    return 0
  }
  foreach box $blocked {
    lassign $box lx ly ux uy
    if {$x < $ux && $lx < $x + $island_width && $y < $uy && $ly < $y + $island_height} {
      return 0
    }
  }
  return 1
}

# Snap an island's corner to the rows and sites
proc snap_island {x y} {
  global core row_height site_width island_width island_height
  set x [expr {$x - $island_width / 2}]
  set y [expr {$y - $island_height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $island_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $island_height)}]
  set x [expr {[$core xMin] + $site_width * int(double($x - [$core xMin]) / $site_width)}]
  set y [expr {[$core yMin] + 2 * $row_height * int(double($y - [$core yMin]) / (2 * $row_height))}]
  return [list $x $y]
}

# Lay the regular grid over the standard-cell area
set islands {}
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(double([$core dx]) / $pitch)}]
set rows [expr {int(double([$core dy]) / $pitch)}]
set offset_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set offset_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lassign [snap_island [expr {$offset_x + $column * $pitch}] [expr {$offset_y + $row * $pitch}]] x y
    if {[island_fits $x $y]} {
      lappend islands [list $x $y grid]
    }
  }
}
set grid_islands [llength $islands]

# Add the denser grid around the placed registers of the control units
# A point is kept where one of the unit's registers lies within half the dense pitch and no island
# stands nearer than that already.
set dense [expr {round($spare_dense_pitch * $dbu)}]
proc nearest_island {x y} {
  global islands island_width island_height
  set best inf
  foreach island $islands {
    lassign $island ix iy
    set distance [expr {abs($ix + $island_width / 2 - $x) + abs($iy + $island_height / 2 - $y)}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}
foreach unit $spare_dense_units {
  set points {}
  foreach inst [$block getInsts] {
    if {[regexp "^${unit}\[./\]" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  if {[llength $points] == 0} {
    error "no placed registers found under $unit"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set lx [expr {[tcl::mathfunc::min {*}$xs] - $dense / 2}]
  set ly [expr {[tcl::mathfunc::min {*}$ys] - $dense / 2}]
  set ux [expr {[tcl::mathfunc::max {*}$xs] + $dense / 2}]
  set uy [expr {[tcl::mathfunc::max {*}$ys] + $dense / 2}]
  set added 0
  for {set cx [expr {$lx + $dense / 2}]} {$cx <= $ux} {incr cx $dense} {
    for {set cy [expr {$ly + $dense / 2}]} {$cy <= $uy} {incr cy $dense} {
      set near 0
      foreach point $points {
        if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $dense / 2} {
          set near 1
          break
        }
      }
      if {!$near || [nearest_island $cx $cy] < $dense / 2} {
        continue
      }
      lassign [snap_island $cx $cy] x y
      if {[island_fits $x $y]} {
        lappend islands [list $x $y $unit]
        incr added
      }
    }
  }
  puts "Dense islands around $unit: $added, over [llength $points] registers"
}

# Find the roots of the scan enable and core reset nets
# The spare flops join the nets ahead of repair, so that the buffer trees count them.
proc net_root {net} {
  for {set level 0} {$level < 16} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}
set scan_enable_net [net_root [[$block findBTerm $scan_enable_port] getNet]]
set reset_reference ""
foreach inst [$block getInsts] {
  if {[regexp "^${spare_reset_unit}\[./\]" [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    set reset_reference $inst
    break
  }
}
if {$reset_reference eq ""} {
  error "no register under $spare_reset_unit to take the core reset from"
}
set core_reset_net [net_root [[$reset_reference findITerm RESET_B] getNet]]
puts "Spare flops join [$scan_enable_net getName] and [$core_reset_net getName]"

# Build each island in two rows, with its ties
# Each tie cell holds at most eight inputs, the library's fan-out limit.
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set island_index 0
set spare_cells 0
set tie_cells 0
foreach island $islands {
  lassign $island x y kind
  set prefix [format spare_%02d $island_index]
  set members {}
  foreach {role master_name count} $spare_island {
    for {set index 0} {$index < $count} {incr index} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name in the library"
      }
      lappend members [odb::dbInst_create $block $master ${prefix}_${role}_$index]
    }
  }

  # Gather the inputs to be tied
  set tied {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isSequential]} {
        switch $pin {
          SCE { $iterm connect $scan_enable_net }
          RESET_B { $iterm connect $core_reset_net }
          default { lappend tied $iterm }
        }
      } else {
        lappend tied $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $tied]} {incr first $design_max_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_[llength $ties]]
    set net [odb::dbNet_create $block ${prefix}_tie_[llength $ties]_lo]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $tied $first [expr {$first + $design_max_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }

  # Place the cells side by side, half on each row
  set cells [concat $members $ties]
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set cursor $x
  set row 0
  set used 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$row == 0 && $used + $width / 2 > $total / 2} {
      set row 1
      set cursor $x
    }
    $inst setOrient [expr {$row % 2 == 0 ? "R0" : "MX"}]
    $inst setLocation $cursor [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor $width
    incr used $width
  }

  # Keep the combinational spares and ties as they are
  # The spare flops stay free, because the tree builder stops on a register it may not touch.
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  incr spare_cells [llength $members]
  incr tie_cells [llength $ties]
  incr island_index
}
global_connect

puts "Logic cells: $logic_cells"
puts "Spare islands: $island_index, $grid_islands on the grid and [expr {$island_index - $grid_islands}] around the control units"
puts [format "Spare cells: %d (%.2f%% of the logic cells) and %d ties" $spare_cells \
  [expr {100.0 * $spare_cells / $logic_cells}] $tie_cells]

# Save the islands
write_db $flow_dir/spares.odb
puts "Spares saved"
