# Power breakdown of pchd

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set netlist [setting POWER_NETLIST build/flow/final.v]
set parasitics [setting POWER_SPEF ""]
set corner [setting POWER_CORNER slow_1p08V_125C]
set activity [setting POWER_ACTIVITY ""]
set scope [setting POWER_SCOPE pchd_power_top/bench/dut]
set constraints [setting POWER_SDC ""]
set report_file [setting POWER_REPORT ""]
set clock_ports {clk_core clk_fe}
set root_clock clk_core
set wrapper_units {u_bbuf* u_sbank* u_tbmem}
set sync_units {u_core_rst u_fe_rst_core u_fe_run_sync u_fe_rst u_pkt_rd u_fe_if}
set unit_gate_pattern {u_*.u_icg.*}
set tolerance 0.001
set unannotated_limit 0.01

# Check the inputs
set kit_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set liberty [setting POWER_LIBERTY ""]
if {$liberty eq ""} {
  set liberty [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib]
  foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    lappend liberty $kit_dir/sg13g2_sram/lib/${master}_${corner}.lib
  }
}
if {$activity eq ""} {
  fail "no activity given (POWER_ACTIVITY)"
}
foreach file [concat $liberty [list $netlist $activity] $parasitics $constraints] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

set report [expr {$report_file eq "" ? "" : [open $report_file w]}]
proc say {line} {
  puts $line
  if {$::report ne ""} {
    puts $::report $line
  }
}

# Read the views and the design
foreach file $liberty {
  read_liberty $file
}
read_verilog $netlist
link_design pchd
if {$constraints ne ""} {
  read_sdc $constraints
}
set parasitic_summary "none read"
if {$parasitics ne ""} {
  read_spef $parasitics
  sta::with_output_to_variable annotation { report_parasitic_annotation }
  set parasitic_summary "$parasitics ([string trim [lindex [split $annotation \n] 0]])"
}

# Annotate the activity
puts "power_breakdown: activity from $activity"
switch -glob -- $activity {
  *.saif { read_saif -scope $scope $activity }
  *.tcl {
    # The sign-off's activity file fills an array in a namespace of its own
    namespace eval ::so {}
    source $activity
  }
  default { fail "activity $activity is neither a SAIF nor a Tcl file" }
}

# Map every pin, net and cell
puts "power_breakdown: mapping the netlist"
set instances {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  lappend instances $name
  set handle($name) $inst
  set cell [$inst liberty_cell]
  set ref($name) [expr {$cell eq "NULL" ? [get_name [$inst cell]] : [get_name $cell]}]
  set outputs($name) {}
  set inputs($name) {}
  set iter [$inst pin_iterator]
  while {[$iter has_next]} {
    set pin [$iter next]
    set net [$pin net]
    if {$net eq "NULL" || [$net is_power] || [$net is_ground]} continue
    set net_name [get_full_name $net]
    if {[$pin is_driver]} {
      lappend driver($net_name) $name
      lappend outputs($name) $net_name
    } elseif {[$pin is_load]} {
      lappend loads($net_name) [list $name [$pin port_name]]
      lappend inputs($name) $net_name
    }
  }
  $iter finish
}
set instance_count [llength $instances]

# Count the pins whose activity came from the run
# Pins of the ungated clock tree take the constraints' clock activity ahead of the run's, which
# gives the same toggle rate, so they are counted apart and not as unannotated.
set annotated 0
set from_clocks 0
set unannotated 0
set first_unannotated {}
foreach name $instances {
  set inst $handle($name)
  if {[$inst liberty_cell] eq "NULL"} continue
  set iter [$inst pin_iterator]
  while {[$iter has_next]} {
    set pin [$iter next]
    if {[$pin net] eq "NULL" || [$pin is_pwr_gnd]} continue
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {user saif vcd}} {
      incr annotated
    } elseif {$origin eq "clock"} {
      incr from_clocks
    } else {
      incr unannotated
      if {[llength $first_unannotated] < 5} {
        lappend first_unannotated [get_full_name $pin]
      }
    }
  }
  $iter finish
}
set pin_count [expr {$annotated + $from_clocks + $unannotated}]
puts "power_breakdown: $annotated of $pin_count pins annotated, $from_clocks from clocks, $unannotated unannotated"
if {$annotated == 0} {
  fail "no pin annotated from $activity"
}
if {$unannotated > $unannotated_limit * $pin_count} {
  fail "$unannotated of $pin_count pins unannotated from $activity (first: $first_unannotated)"
}

# Classify the library cells
proc cell_kind {name} {
  global ref cell_kinds
  set master $ref($name)
  if {![info exists cell_kinds($master)]} {
    set cell [$::handle($name) liberty_cell]
    if {$cell eq "NULL"} {
      set cell_kinds($master) none
    } elseif {[get_property $cell is_memory]} {
      set cell_kinds($master) macro
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set cell_kinds($master) buffer
    } else {
      set cell_kinds($master) other
    }
  }
  return $cell_kinds($master)
}

proc port_kind {name port} {
  global ref port_kinds
  set key $ref($name)/$port
  if {![info exists port_kinds($key)]} {
    set lib_port [get_lib_pins -quiet */$key]
    if {$lib_port eq ""} {
      set port_kinds($key) data
    } elseif {[get_property $lib_port is_register_clock]} {
      set port_kinds($key) register
    } elseif {[get_property $lib_port is_clock]} {
      set port_kinds($key) clock
    } else {
      set port_kinds($key) data
    }
  }
  return $port_kinds($key)
}

# Trace each clock from its port through buffers, inverters and gates
# A cell that takes the clock on a pin that is neither a clock nor a register clock pin is
# kept as clock-net logic and not followed, so that a clock used as data stays out of the tree.
puts "power_breakdown: tracing the clock networks"
array set parent {}
foreach port $clock_ports {
  if {[get_ports -quiet $port] eq ""} {
    fail "no clock port $port"
  }
  set queue [list [list $port $port -1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net from level
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load name pin
      set kind [cell_kind $name]
      set pin_kind [port_kind $name $pin]
      if {$kind eq "macro"} {
        lappend macro_pins($port) [list $name $pin $from]
        continue
      }
      if {[info exists role($name)]} continue
      set clock_of($name) $port
      set parent($name) $from
      lappend children($from) $name
      if {$kind eq "buffer"} {
        set role($name) buffer
      } elseif {$pin_kind eq "register"} {
        set role($name) register
        continue
      } elseif {$pin_kind eq "clock" && [llength $outputs($name)]} {
        set role($name) gate
      } else {
        set role($name) logic
        continue
      }
      set depth($name) [expr {$level + 1}]
      foreach out $outputs($name) {
        lappend queue [list $out $name $depth($name)]
      }
    }
  }
}
foreach port $clock_ports {
  if {![info exists children($port)]} {
    fail "clock $port reaches no cell"
  }
}

# Assign every cell to a unit
# A cell named after a unit belongs to it. Any other cell takes the unit of the named cells that
# its fanout reaches when that is exactly one, else the unit of its drivers when that is exactly
# one. Synthesis cells left over are top-level glue, and layout cells are layout-added, unassigned.
puts "power_breakdown: assigning cells to units"
interp recursionlimit {} 20000
set glue "top-level glue"
set unassigned "layout-added, unassigned"

proc named_unit {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} [string map {\\ {}} $name] -> unit]} {
    return $unit
  }
  return ""
}

proc fanout_units {name} {
  global fanout_memo outputs loads
  if {[info exists fanout_memo($name)]} {
    return $fanout_memo($name)
  }
  set fanout_memo($name) {}
  set units {}
  foreach net $outputs($name) {
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      set load_name [lindex $load 0]
      set unit [named_unit $load_name]
      if {$unit ne ""} {
        dict set units $unit 1
      } else {
        foreach unit [fanout_units $load_name] {
          dict set units $unit 1
        }
      }
    }
  }
  set fanout_memo($name) [dict keys $units]
  return $fanout_memo($name)
}

proc resolve_unit {name} {
  global unit_of inputs driver
  if {[info exists unit_of($name)]} {
    return $unit_of($name)
  }
  set unit_of($name) ""
  set unit [named_unit $name]
  if {$unit eq ""} {
    set units [fanout_units $name]
    if {[llength $units] == 1} {
      set unit [lindex $units 0]
    } else {
      set units {}
      foreach net $inputs($name) {
        if {![info exists driver($net)]} continue
        foreach source $driver($net) {
          set source_unit [resolve_unit $source]
          if {$source_unit ne ""} {
            dict set units $source_unit 1
          }
        }
      }
      if {[dict size $units] == 1} {
        set unit [lindex [dict keys $units] 0]
      }
    }
  }
  set unit_of($name) $unit
  return $unit
}

set layout_added 0
foreach name $instances {
  set unit [resolve_unit $name]
  set synthesized [regexp {^(u_.*|_[0-9]+_|clockgate\$_[0-9]+)$} $name]
  if {!$synthesized} {
    incr layout_added
    set added_kind [regsub -all {[0-9]+} [regsub {_clk_(core|fe)$} $name {}] N]
    lappend added_kinds($added_kind) $name
  }
  if {$unit eq ""} {
    set unit [expr {$synthesized ? $glue : $unassigned}]
  }
  set row($name) $unit
}

# Group every cell
foreach name $instances {
  if {[cell_kind $name] eq "macro"} {
    set group($name) macros
  } elseif {[info exists role($name)] && $role($name) in {buffer gate}} {
    set group($name) clock
  } elseif {[info exists role($name)] && $role($name) eq "register"} {
    set group($name) registers
  } else {
    set group($name) logic
  }
}

# Place each clock cell and sink on a branch
# Gates are found by structure, and a gate is a unit gate by its name. A gate with a unit gate
# below it is an upper gate. Everything below a unit gate is a gated leaf, and everything below
# another gate of the ungated tree goes with that gate. A buffer that feeds several branches
# stays on the trunk, the branch nearest the port.
proc is_unit_gate {name} {
  return [expr {$::role($name) eq "gate" && [string match $::unit_gate_pattern [string map {\\ {}} $name]]}]
}

proc has_unit_gate_below {name} {
  global children has_unit_gate_memo
  if {[info exists has_unit_gate_memo($name)]} {
    return $has_unit_gate_memo($name)
  }
  set found 0
  if {[info exists children($name)]} {
    foreach child $children($name) {
      if {[is_unit_gate $child] || [has_unit_gate_below $child]} {
        set found 1
        break
      }
    }
  }
  set has_unit_gate_memo($name) $found
  return $found
}

proc terminal_branch {name} {
  global role row wrapper_units sync_units
  set unit $row($name)
  set wrapper 0
  foreach pattern $wrapper_units {
    if {[string match $pattern $unit]} {
      set wrapper 1
    }
  }
  if {$role($name) eq "gate"} {
    if {[is_unit_gate $name]} {
      return gated
    }
    if {[has_unit_gate_below $name]} {
      return upper
    }
    return [expr {$wrapper ? "capture" : "other gates"}]
  }
  if {$role($name) eq "register"} {
    if {$wrapper} {
      return capture
    }
    return [expr {$unit in $sync_units ? "sync" : "other registers"}]
  }
  return "clock-net logic"
}

# Mark the buffers that drive a macro clock pin
foreach port $clock_ports {
  if {![info exists macro_pins($port)]} continue
  foreach entry $macro_pins($port) {
    lassign $entry name pin from
    set macro_children($from) 1
  }
}

# A buffer's branch set is what it feeds, so collect its subtree's branches before naming it
proc place_buffer_tree {name below_upper} {
  global role children branch macro_children
  set suffix [expr {$below_upper ? " below the upper gate" : ""}]
  set fed {}
  if {[info exists macro_children($name)]} {
    dict set fed "macro clock pins$suffix" 1
  }
  if {[info exists children($name)]} {
    foreach child $children($name) {
      if {$role($child) eq "buffer"} {
        set kinds [place_buffer_tree $child $below_upper]
      } else {
        set kinds [place_terminal $child $below_upper]
      }
      foreach kind $kinds {
        dict set fed $kind 1
      }
    }
  }
  if {[dict size $fed] == 1} {
    set branch($name) [lindex [dict keys $fed] 0]
  } else {
    set branch($name) "trunk$suffix"
  }
  return [dict keys $fed]
}

proc place_terminal {name below_upper} {
  global children branch
  set suffix [expr {$below_upper ? " below the upper gate" : ""}]
  set kind [terminal_branch $name]
  if {$kind eq "upper"} {
    set branch($name) "upper gate"
    if {[info exists children($name)]} {
      foreach child $children($name) {
        if {$::role($child) eq "buffer"} {
          place_buffer_tree $child 1
        } else {
          place_terminal $child 1
        }
      }
    }
    return [list "upper gate"]
  }
  set kind [expr {$kind eq "gated" ? "gated leaves" : "$kind$suffix"}]
  mark_subtree $name $kind
  return [list $kind]
}

proc mark_subtree {name kind} {
  global children branch
  set branch($name) $kind
  if {[info exists children($name)]} {
    foreach child $children($name) {
      mark_subtree $child $kind
    }
  }
}

foreach child $children($root_clock) {
  if {$role($child) eq "buffer"} {
    place_buffer_tree $child 0
  } else {
    place_terminal $child 0
  }
}
foreach port $clock_ports {
  if {$port eq $root_clock} continue
  foreach child $children($port) {
    mark_subtree $child "$port tree"
  }
}

# Branch of each macro clock pin
foreach port $clock_ports {
  if {![info exists macro_pins($port)]} continue
  foreach entry $macro_pins($port) {
    lassign $entry name pin from
    if {$port ne $root_clock} {
      set kind "$port tree"
    } elseif {$from eq $port} {
      set kind "macro clock pins"
    } elseif {[string match "trunk*" $branch($from)] || $branch($from) eq "upper gate"} {
      set kind [expr {[string match "*below the upper gate" $branch($from)] || $branch($from) eq "upper gate" ? "macro clock pins below the upper gate" : "macro clock pins"}]
    } else {
      set kind $branch($from)
    }
    lappend macro_branch($kind) $name/$pin
  }
}

# Take each cell's power
puts "power_breakdown: taking the power of $instance_count cells"
set scene [sta::cmd_scene]
foreach name $instances {
  set power($name) [sta::instance_power $handle($name) $scene]
}
set design [sta::design_power $scene]
set design_total [lindex $design 3]
if {!($design_total > 0)} {
  fail "the design total power is $design_total"
}

proc add {table key values} {
  upvar #0 $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0 0 0 0}
  }
  lassign $sums($key) count internal switching leakage total
  lassign $values add_internal add_switching add_leakage add_total
  set sums($key) [list [expr {$count + 1}] [expr {$internal + $add_internal}] \
    [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}] [expr {$total + $add_total}]]
}

proc mw {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

foreach name $instances {
  set values $power($name)
  add group_sum $group($name) $values
  add unit_sum $row($name) $values
  add unit_group_sum "$row($name)/$group($name)" $values
  if {[info exists branch($name)]} {
    add branch_sum "$branch($name)/$group($name)" $values
  }
  if {$group($name) eq "clock"} {
    add master_sum "$clock_of($name) $ref($name)" $values
    add level_sum "$clock_of($name) [format %02d $depth($name)]" $values
    add level_master_sum "$clock_of($name) [format %02d $depth($name)] $ref($name)" $values
  }
}

# Report the design
say "Power breakdown of pchd"
say "netlist     $netlist"
say "corner      $corner"
say "parasitics  $parasitic_summary"
say "activity    $activity"
say "annotated   $annotated of $pin_count pins, $from_clocks from clocks, $unannotated unannotated"
say "design total from the power report [mw $design_total] mW"
say ""

# Report the groups
say "By group (mW). Each group's total includes its own cells' leakage, which is also shown"
say "in the leakage column, so the leakage line is part of the groups and not added to them."
say [format "%-22s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
set sum 0
set leakage_sum 0
foreach key {clock registers logic macros} title {"clock network" registers logic macros} {
  if {![info exists group_sum($key)]} {
    set group_sum($key) {0 0 0 0 0}
  }
  lassign $group_sum($key) count internal switching leakage total
  say [format "%-22s %7d %10s %10s %10s %10s" $title $count [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
  set sum [expr {$sum + $total}]
  set leakage_sum [expr {$leakage_sum + $leakage}]
}
say [format "%-22s %7d %10s %10s %10s %10s" "sum of groups" $instance_count "" "" "" [mw $sum]]
say [format "%-22s %7s %10s %10s %10s %10s" "leakage, every cell" "" "" "" [mw $leakage_sum] ""]
set group_error [expr {abs($sum - $design_total) / $design_total}]
say ""

# Report the units
say "By unit (mW). Cells not named after a unit take the unit of the named cells that their fanout"
say "reaches when that is exactly one, else the unit of their drivers when that is exactly one."
say "Synthesis cells left over are top-level glue, and layout cells are layout-added, unassigned."
say [format "%-26s %7s %9s %9s %9s %9s %9s %9s" unit cells clock registers logic macros leakage total]
set unit_total 0
set unit_cells 0
set rows [lsort [array names unit_sum u_*]]
foreach extra [list $glue $unassigned] {
  if {[info exists unit_sum($extra)]} {
    lappend rows $extra
  }
}
foreach unit $rows {
  lassign $unit_sum($unit) count internal switching leakage total
  set line [format "%-26s %7d" $unit $count]
  foreach key {clock registers logic macros} {
    set value 0
    if {[info exists unit_group_sum($unit/$key)]} {
      set value [lindex $unit_group_sum($unit/$key) 4]
    }
    append line [format " %9s" [mw $value]]
  }
  say "$line [format "%9s %9s" [mw $leakage] [mw $total]]"
  set unit_total [expr {$unit_total + $total}]
  incr unit_cells $count
}
say [format "%-26s %7d %59s" "sum of units" $unit_cells [mw $unit_total]]
set unit_error [expr {abs($unit_total - $design_total) / $design_total}]
say ""

# Report the layout-added cells by name
say "Layout-added cells by name ($layout_added cells)"
say [format "%-28s %7s %10s %10s" name cells total_mW leakage_mW]
foreach kind [lsort [array names added_kinds]] {
  set total 0
  set leakage 0
  foreach name $added_kinds($kind) {
    set total [expr {$total + [lindex $power($name) 3]}]
    set leakage [expr {$leakage + [lindex $power($name) 2]}]
  }
  say [format "%-28s %7d %10s %10s" $kind [llength $added_kinds($kind)] [mw $total] [mw $leakage]]
}
say ""

# Report the clock branches
say "Clock network by branch (mW). The clock columns hold buffers, inverters and gates, and the"
say "register columns the flip-flops and latches that the branch clocks. A buffer that feeds several"
say "branches is counted on the trunk. Macro power stays in the macros group, because the views"
say "give no separate power for the clock pins."
say [format "%-46s %6s %9s %9s %9s %6s" branch cells clock registers reg_power macro_pins]
set branch_order {trunk "upper gate" "trunk below the upper gate" "macro clock pins below the upper gate"
  "capture below the upper gate" "sync below the upper gate" "other gates below the upper gate"
  "other registers below the upper gate" "macro clock pins" capture sync "other gates" "other registers"
  "gated leaves" "clock-net logic"}
foreach port $clock_ports {
  if {$port ne $root_clock} {
    lappend branch_order "$port tree"
  }
}
set titles {capture "wrapper capture logic" sync "synchronizers and reset" \
  "capture below the upper gate" "wrapper capture logic below the upper gate" \
  "sync below the upper gate" "synchronizers and reset below the upper gate"}
set clock_branch_total 0
set register_branch_total 0
foreach kind $branch_order {
  set clock_values {0 0 0 0 0}
  set register_values {0 0 0 0 0}
  if {[info exists branch_sum($kind/clock)]} {
    set clock_values $branch_sum($kind/clock)
  }
  if {[info exists branch_sum($kind/registers)]} {
    set register_values $branch_sum($kind/registers)
  }
  set pins [expr {[info exists macro_branch($kind)] ? [llength $macro_branch($kind)] : 0}]
  if {[lindex $clock_values 0] == 0 && [lindex $register_values 0] == 0 && $pins == 0} continue
  set title [expr {[dict exists $titles $kind] ? [dict get $titles $kind] : $kind}]
  say [format "%-46s %6d %9s %9d %9s %6d" $title [lindex $clock_values 0] [mw [lindex $clock_values 4]] \
    [lindex $register_values 0] [mw [lindex $register_values 4]] $pins]
  set clock_branch_total [expr {$clock_branch_total + [lindex $clock_values 4]}]
  set register_branch_total [expr {$register_branch_total + [lindex $register_values 4]}]
}
say [format "%-46s %6s %9s %9s %9s" "sum of branches" "" [mw $clock_branch_total] "" [mw $register_branch_total]]
if {[info exists branch_sum(clock-net\ logic/logic)]} {
  say "[lindex $branch_sum(clock-net\ logic/logic) 0] cells take a clock as data and are counted as logic."
}
say ""

# Report the ungated units' registers by branch
say "Registers clocked outside the unit gates, by unit, free-running or behind a gate (mW)"
foreach name $instances {
  if {[info exists branch($name)] && $role($name) eq "register" && $branch($name) ne "gated leaves"
      && ![string match "* tree" $branch($name)]} {
    set above $parent($name)
    while {[info exists role($above)] && $role($above) eq "buffer"} {
      set above $parent($above)
    }
    set clocking [expr {[info exists role($above)] ? "gated" : "free-running"}]
    add ungated_sum "$branch($name): $row($name), $clocking" $power($name)
  }
}
foreach key [lsort [array names ungated_sum]] {
  lassign $ungated_sum($key) count internal switching leakage total
  say [format "%-46s %6d %9s" $key $count [mw $total]]
}
say ""

# Report the clock cells by master and level
say "Clock cells by master (mW)"
foreach key [lsort -dictionary [array names master_sum]] {
  lassign $master_sum($key) count internal switching leakage total
  say [format "%-32s %6d %9s" $key $count [mw $total]]
}
say ""
say "Clock cells by level, the number of buffers and gates between the port and the cell (mW)"
foreach key [lsort -dictionary [array names level_sum]] {
  lassign $level_sum($key) count internal switching leakage total
  say [format "%-32s %6d %9s" [regsub { 0*([0-9])} $key { \1}] $count [mw $total]]
}
say ""
say "Clock cells by level and master (mW)"
foreach key [lsort -dictionary [array names level_master_sum]] {
  lassign $level_master_sum($key) count internal switching leakage total
  say [format "%-32s %6d %9s" [regsub { 0*([0-9])} $key { \1}] $count [mw $total]]
}
say ""

# Check the sums against the power report
set clock_error [expr {abs($clock_branch_total - [lindex $group_sum(clock) 4]) / $design_total}]
say [format "group sum against the power report total: %+.4f%%" [expr {100 * ($sum - $design_total) / $design_total}]]
say [format "unit sum against the power report total: %+.4f%%" [expr {100 * ($unit_total - $design_total) / $design_total}]]
if {$report ne ""} {
  close $report
}
if {$unit_cells != $instance_count} {
  fail "$unit_cells of $instance_count cells assigned to a unit"
}
if {$group_error > $tolerance} {
  fail "the groups sum to [mw $sum] mW against [mw $design_total] mW in the power report"
}
if {$unit_error > $tolerance} {
  fail "the units sum to [mw $unit_total] mW against [mw $design_total] mW in the power report"
}
if {$clock_error > $tolerance} {
  fail "the clock branches sum to [mw $clock_branch_total] mW against [mw [lindex $group_sum(clock) 4]] mW of clock network"
}
puts "power_breakdown: PASS"
