# Burst erasure ECO of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $thread_count
set eco_prefix eco2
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

# Keep signals on Metal2 to Metal5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Open an incremental routing session
global_route -start_incremental

# Read the netlist of the changed RTL
read_eco_netlist $::env(ECO_NETLIST)
set new_cells {}
set new_registers {}
set touched_nets [dict create]

# Find the registers and clock gates whose inputs the new registers reach
set changed [changed_endpoints]
puts "Changed inputs: [llength $changed]"

# Index the block's logic ahead of the changed inputs by random patterns
# Register outputs of the same name get the same patterns in both netlists, so a block net
# with the patterns of an ECO net can stand for it; the equivalence check proves the result.
read_cell_functions [lindex $slow_libs 0]
set pattern_bits 2048
set pattern_mask [expr {(1 << $pattern_bits) - 1}]
foreach endpoint $changed {
  foreach iterm [block_endpoint {*}$endpoint] {
    block_word [$iterm getNet]
  }
}

# Index the logic ahead of the old registers of each new register's unit too
# A new register's load logic shares the read word and its address decode with its
# neighbours, and a block net with the same patterns saves copying those gates.
set new_units [dict create]
foreach inst [array names eco_master] {
  if {[dict exists $eco_pins($inst) Q] && [is_state_master $eco_master($inst)] && [$block findInst $inst] eq "NULL"} {
    dict set new_units [lindex [split $inst .] 0] 1
  }
}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[dict exists $new_units $unit] && [[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"
      && [[$inst findITerm D] getNet] ne "NULL"} {
    block_word [[$inst findITerm D] getNet]
  }
}
puts "Block nets indexed: [array size word_nets], with the units [dict keys $new_units]"

# Give an ECO net's patterns as the old design would have them
# With ERASE_THR at 0 no burst is weak, and the attempt after position 3 is the one whose
# mask holds position 3, so an ECO net then matches the block net that the change rewires.
proc old_word {name} {
  global old_words eco_driver eco_master eco_pins pattern_mask
  if {[info exists old_words($name)]} {
    return $old_words($name)
  }
  if {![info exists eco_driver($name)]} {
    return [eco_word $name]
  }
  lassign $eco_driver($name) inst pin
  set master $eco_master($inst)
  if {[is_state_master $master]} {
    if {[string match {u_cfg.erase_thr*} $inst]} {
      set word 0
    } elseif {[string match {u_seq.att_last*} $inst]} {
      set word [leaf_word {u_seq.att_mask[3]$_DFFE_PP0P_/Q}]
    } else {
      set word [leaf_word $inst/Q]
    }
    if {$pin eq "Q_N"} {
      set word [expr {~$word & $pattern_mask}]
    }
    set old_words($name) $word
    return $word
  }
  set values {}
  foreach {input input_net} $eco_pins($inst) {
    if {$input ne $pin} {
      lappend values $input [old_word $input_net]
    }
  }
  set old_words($name) [cell_word $master $pin $values]
  return $old_words($name)
}

# Give a block net's patterns with some block nets replaced by ECO nets
proc patched_word {net} {
  global patched_words replaced pattern_mask
  set name [$net getName]
  if {[info exists patched_words($name)]} {
    return $patched_words($name)
  }
  if {[dict exists $replaced $name]} {
    lassign [dict get $replaced $name] eco_net inverted
    set word [eco_word $eco_net]
    if {$inverted} {
      set word [expr {~$word & $pattern_mask}]
    }
    set patched_words($name) $word
    return $word
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
    set patched_words($name) [block_word $net]
    return $patched_words($name)
  }
  set inst [$driver getInst]
  set values {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend values [[$iterm getMTerm] getName] [patched_word [$iterm getNet]]
    }
  }
  set patched_words($name) [cell_word [[$inst getMaster] getName] [[$driver getMTerm] getName] $values]
  return $patched_words($name)
}

# Count the changed inputs whose patched patterns match the ECO netlist
proc matched_inputs {targets} {
  global patched_words
  array unset patched_words
  set matched 0
  foreach target $targets {
    lassign $target iterm word
    if {[patched_word [$iterm getNet]] == $word} {
      incr matched
    }
  }
  return $matched
}

# List the register and clock gate inputs that a block net reaches through logic
proc block_reach {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Collect the changed inputs with their patterns in the ECO netlist
set targets {}
set changed_pins [dict create]
foreach endpoint $changed {
  lassign $endpoint inst pin
  set word [eco_word [dict get $eco_pins($inst) $pin]]
  foreach iterm [block_endpoint $inst $pin] {
    lappend targets [list $iterm $word]
    dict set changed_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
}

# List the ECO nets that read a new register, nearest to the new registers first
# Each one whose old patterns a block net has is a point where the change can be made.
set points {}
set seen [dict create]
set pending {}
foreach endpoint $changed {
  lappend pending [dict get $eco_pins([lindex $endpoint 0]) [lindex $endpoint 1]]
}
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen $name] || ![info exists eco_driver($name)] || ![reads_new_register $name]} {
    continue
  }
  dict set seen $name 1
  lassign $eco_driver($name) inst pin
  if {[is_state_master $eco_master($inst)]} {
    continue
  }
  set word [old_word $name]
  foreach {key inverted} [list $word 0 [expr {~$word & $pattern_mask}] 1] {
    set ones [word_ones $key]
    if {[info exists word_nets($key)] && $ones > 0 && $ones < $pattern_bits} {
      lappend points [list $name [$word_nets($key) getName] $inverted]
    }
  }
  foreach {input input_net} $eco_pins($inst) {
    if {$input ne $pin} {
      lappend pending $input_net
    }
  }
}
set points [lreverse $points]

# Choose the points that bring more changed inputs to the ECO netlist's patterns
# A block net qualifies only when all that it reaches is a changed input.
set replaced [dict create]
set matched [matched_inputs $targets]
puts "Changed inputs matched before the patch: $matched of [llength $targets]"
foreach point $points {
  lassign $point eco_net block_net inverted
  if {[dict exists $replaced $block_net]} {
    continue
  }
  set outside 0
  foreach key [block_reach [$block findNet $block_net]] {
    if {![dict exists $changed_pins $key]} {
      incr outside
    }
  }
  if {$outside > 0} {
    continue
  }
  set trial $replaced
  dict set replaced $block_net [list $eco_net $inverted]
  set count [matched_inputs $targets]
  if {$count > $matched} {
    puts "Point: $block_net takes ECO net $eco_net[expr {$inverted ? ", inverted" : ""}], $count inputs match"
    set matched $count
  } else {
    set replaced $trial
  }
}

# Build each point from the ECO netlist and move the block net's loads to it
set old_drivers {}
dict for {block_net point} $replaced {
  lassign $point eco_net inverted
  if {$inverted} {
    set net [complement_net $eco_net]
  } else {
    set net [eco_net $eco_net]
  }
  set old [$block findNet $block_net]
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
    }
  }
  touch_net $old
  touch_net $net
}

# Feed the changed inputs left from the ECO netlist's cone
array unset patched_words
foreach endpoint $changed {
  lassign $endpoint inst pin
  set word [eco_word [dict get $eco_pins($inst) $pin]]
  foreach iterm [block_endpoint $inst $pin] {
    set old [$iterm getNet]
    if {[patched_word $old] == $word} {
      continue
    }
    set net [eco_net [dict get $eco_pins($inst) $pin]]
    puts "Input fed from its cone: [[$iterm getInst] getName]/$pin"
    $iterm disconnect
    $iterm connect $net
    touch_net $old
    touch_net $net
  }
}

# Load each new register through one multiplexer where its copy holds it with two gates
# Synthesis holds a register by an inverted AND-OR gate and an inverter on the enable and its
# complement. A multiplexer on the enable alone does the same in one cell and one enable load.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set merged 0
foreach inst $new_registers {
  set d_pin [$inst findITerm D]
  set d_driver [net_driver [$d_pin getNet]]
  if {$d_driver eq "" || ![string match sg13g2_inv_* [[[$d_driver getInst] getMaster] getName]]} {
    continue
  }
  set inverter [$d_driver getInst]
  set gate_driver [net_driver [[$inverter findITerm A] getNet]]
  if {$gate_driver eq "" || [[[$gate_driver getInst] getMaster] getName] ne "sg13g2_a22oi_1"} {
    continue
  }
  set gate [$gate_driver getInst]
  set q_net [[$inst findITerm Q] getNet]
  set pins [dict create]
  foreach pin {A1 A2 B1 B2} {
    dict set pins $pin [[$gate findITerm $pin] getNet]
  }
  set form ""
  foreach {hold hold_enable load load_enable} {A2 A1 B1 B2 A1 A2 B1 B2 B2 B1 A1 A2 B1 B2 A1 A2} {
    if {[dict get $pins $hold] eq $q_net} {
      set form [list $hold_enable $load $load_enable]
      break
    }
  }
  if {$form eq "" || [net_loads [[$inverter findITerm Y] getNet]] != 1 || [net_loads [[$gate findITerm Y] getNet]] != 1} {
    continue
  }
  lassign $form hold_enable load load_enable
  set enable [dict get $pins $load_enable]
  set enable_bar [net_driver [dict get $pins $hold_enable]]
  if {$enable_bar eq "" || ![string match sg13g2_inv_* [[[$enable_bar getInst] getMaster] getName]]
      || [[[$enable_bar getInst] findITerm A] getNet] ne $enable} {
    continue
  }
  set mux [odb::dbInst_create $block $mux_master [eco_name [$inst getName]_load]]
  [$mux findITerm A0] connect $q_net
  [$mux findITerm A1] connect [dict get $pins $load]
  [$mux findITerm S] connect $enable
  set d_net [$d_pin getNet]
  [$mux findITerm X] connect $d_net
  foreach cell [list $inverter $gate] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && $net ne $d_net} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
      } elseif {$net ne "NULL" && [$iterm isInputSignal]} {
        touch_net $net
      }
    }
    set index [lsearch -exact $new_cells $cell]
    set new_cells [lreplace $new_cells $index $index]
    odb::dbInst_destroy $cell
  }
  lappend new_cells $mux
  touch_net $d_net
  incr merged
}

# Load the other new registers through one multiplexer where their hold logic allows
# Synthesis also holds a register by an OR-AND-invert gate on its inverted output and a NAND
# of the enable and the data. The gates between the D pin and its few leaf nets are solved
# by truth table, and replaced when they equal a multiplexer of the enable, the data and Q.
proc hold_cone {inst cells} {
  set d_net [[$inst findITerm D] getNet]
  set cone {}
  set pending [list $d_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set gate [$driver getInst]
    if {[lsearch -exact $cells $gate] < 0 || [[$gate getMaster] isSequential] || [lsearch -exact $cone $gate] >= 0} {
      continue
    }
    if {$net ne $d_net && [net_loads $net] != 1} {
      continue
    }
    if {[llength $cone] >= 4} {
      return ""
    }
    lappend cone $gate
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $cone
}

proc cone_word {net cone leaves} {
  set driver [net_driver $net]
  if {[dict exists $leaves [$net getName]] || $driver eq "" || [lsearch -exact $cone [$driver getInst]] < 0} {
    return [dict get $leaves [$net getName]]
  }
  set gate [$driver getInst]
  set values {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend values [[$iterm getMTerm] getName] [cone_word [$iterm getNet] $cone $leaves]
    }
  }
  return [cell_word [[$gate getMaster] getName] [[$driver getMTerm] getName] $values]
}

# List the cone's gates that some nets need
proc cone_support {nets cone} {
  set needed {}
  set pending $nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set gate [$driver getInst]
    if {[lsearch -exact $cone $gate] < 0 || [lsearch -exact $needed $gate] >= 0} {
      continue
    }
    lappend needed $gate
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $needed
}

set solved 0
foreach inst $new_registers {
  set d_net [[$inst findITerm D] getNet]
  set driver [net_driver $d_net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq "sg13g2_mux2_1"} {
    continue
  }
  set cone [hold_cone $inst $new_cells]
  if {$cone eq ""} {
    puts "Hold logic of [$inst getName] kept: over 4 gates"
    continue
  }

  # List the cone's leaf nets, with Q or its complement among them
  set names {}
  foreach gate $cone {
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ([net_driver $net] eq "" || [lsearch -exact $cone [[net_driver $net] getInst]] < 0)} {
        dict set names [$net getName] $net
      }
    }
  }

  # Take a leaf that an inverter drives from another leaf as that leaf's complement
  set complements [dict create]
  dict for {name net} $names {
    set driver [net_driver $net]
    if {$driver ne "" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      set source [[[$driver getInst] findITerm A] getNet]
      if {$source ne "NULL" && [dict exists $names [$source getName]]} {
        dict set complements $name [$source getName]
      }
    }
  }
  set count [expr {[dict size $names] - [dict size $complements]}]
  if {$count < 3 || $count > 6} {
    puts "Hold logic of [$inst getName] kept: [llength $cone] gates, $count leaves"
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  set q_bar_net [expr {[$inst findITerm Q_N] eq "NULL" ? "NULL" : [[$inst findITerm Q_N] getNet]}]

  # Give each leaf the truth-table column of one variable
  set width [expr {1 << $count}]
  set mask [expr {(1 << $width) - 1}]
  set leaves [dict create]
  set index 0
  dict for {name net} $names {
    if {[dict exists $complements $name]} {
      continue
    }
    set word 0
    for {set row 0} {$row < $width} {incr row} {
      if {($row >> $index) & 1} {
        set word [expr {$word | (1 << $row)}]
      }
    }
    dict set leaves $name $word
    incr index
  }
  dict for {name source} $complements {
    dict set leaves $name [expr {~[dict get $leaves $source] & $mask}]
  }
  set result [expr {[cone_word $d_net $cone $leaves] & $mask}]
  set q_word ""
  if {$q_net ne "NULL" && [dict exists $leaves [$q_net getName]]} {
    set q_word [dict get $leaves [$q_net getName]]
  } elseif {$q_bar_net ne "NULL" && [dict exists $leaves [$q_bar_net getName]]} {
    set q_word [expr {~[dict get $leaves [$q_bar_net getName]] & $mask}]
  }
  if {$q_word eq ""} {
    puts "Hold logic of [$inst getName] kept: Q is no leaf of its [llength $cone] gates"
    continue
  }

  # Look for an enable and a data net that make the cone a multiplexer
  # Either may be a leaf or a net inside the cone. The gates that they need stay, and the
  # choice that removes the most gates is taken.
  set candidates $names
  foreach gate $cone {
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $d_net} {
        dict set candidates [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set words [dict create]
  dict for {name net} $candidates {
    dict set words $name [expr {[cone_word $net $cone $leaves] & $mask}]
  }
  set form ""
  set kept {}
  dict for {enable enable_word} $words {
    dict for {data data_word} $words {
      if {$enable eq $data || ((($enable_word & $data_word) | (~$enable_word & $q_word)) & $mask) != $result} {
        continue
      }
      set needed [cone_support [list [dict get $candidates $enable] [dict get $candidates $data]] $cone]
      if {$form eq "" || [llength $needed] < [llength $kept]} {
        set form [list [dict get $candidates $enable] [dict get $candidates $data]]
        set kept $needed
      }
    }
  }
  if {$form eq "" || [llength $cone] - [llength $kept] < 2} {
    puts "Hold logic of [$inst getName] kept: no multiplexer of its [llength $cone] gates"
    continue
  }
  foreach gate $kept {
    set index [lsearch -exact $cone $gate]
    set cone [lreplace $cone $index $index]
  }

  # Replace the cone by the multiplexer
  lassign $form enable_net data_net
  if {$q_net eq "NULL"} {
    set q_net [output_net $inst Q]
  }
  foreach gate $cone {
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      $iterm disconnect
      if {$net ne $d_net && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
      } elseif {$net ne $d_net} {
        touch_net $net
      }
    }
    set index [lsearch -exact $new_cells $gate]
    set new_cells [lreplace $new_cells $index $index]
    odb::dbInst_destroy $gate
  }
  set mux [odb::dbInst_create $block $mux_master [eco_name [$inst getName]_load]]
  [$mux findITerm A0] connect $q_net
  [$mux findITerm A1] connect $data_net
  [$mux findITerm S] connect $enable_net
  [$mux findITerm X] connect $d_net
  lappend new_cells $mux
  touch_net $q_net
  touch_net $d_net
  incr solved
}
puts "Registers loaded through a multiplexer by truth table: $solved"

# Drop the enable inverters that no gate reads now
foreach inst $new_cells {
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [net_loads $output] == 0 && [llength [$output getBTerms]] == 0} {
      touch_net [[$inst findITerm A] getNet]
      dict unset touched_nets [$output getName]
      odb::dbNet_destroy $output
      set index [lsearch -exact $new_cells $inst]
      set new_cells [lreplace $new_cells $index $index]
      odb::dbInst_destroy $inst
    }
  }
}
puts "Registers loaded through a multiplexer: $merged"
puts "New cells: [llength $new_cells], of them registers: [llength $new_registers]"

# Remove the old gates that drive nothing now
# Their nets lose their wires with them, and the cells are listed as removed in the sign-off.
set removed {}
set gone [dict create]
set pending $old_drivers
while {[llength $pending] > 0} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $gone $inst]} {
    continue
  }
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal] && ([net_loads $net] > 0 || [llength [$net getBTerms]] > 0)} {
      set used 1
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  if {$used || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  lappend removed [$inst getName]
  dict set gone $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    touch_net $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending [$iterm getInst]
      }
    }
  }
}
puts "Cells removed: [llength $removed]"
set removed_file [open $report_dir/removed_cells.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file

# Drive each threshold register's far loads through a buffer beside it
# The threshold registers must sit on the configuration gate's leaves at the west edge, while
# the compare belongs beside the burst's peak and the sequencer in the east. One strong buffer
# per output carries the bit across the die, and the compare is placed by its eastern pins.
set far_buffers [buffer_far_loads {u_cfg.erase_thr*}]
puts "Threshold buffers: [llength $far_buffers]"

# Place the new cells beside their loads, all others locked
# The registers go first, within reach of their clock gates, and the logic follows them.
# The threshold buffers are left out of the spreading and then put beside their registers.
set gate_reach 100.0
set buffers_only [lmap pair $far_buffers {lindex $pair 0}]
set spread {}
foreach inst $new_cells {
  if {[lsearch -exact $buffers_only $inst] < 0} {
    lappend spread $inst
  }
}
spread_new_cells $spread
pull_to_gates $new_registers $gate_reach
set new_logic {}
foreach inst $spread {
  if {[lsearch -exact $new_registers $inst] < 0} {
    lappend new_logic $inst
  }
}
spread_new_cells $new_logic
foreach pair $far_buffers {
  lassign $pair buffer register
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
}
join_regions
clear_fillers $new_cells 40.0 15.2
place_new_cells $new_cells

# Hang each new register on a free leaf of its clock gate
set holds {}
foreach inst $new_registers {
  lappend holds {*}[join_clock_leaf $inst [matching_gates [netlist_name $inst]] $clock_cluster_size]
}
if {[llength $holds] > 0} {
  spread_new_cells $holds
  join_regions
  clear_fillers $holds 20.0 7.6
  place_new_cells $holds
  lappend new_cells {*}$holds
}

# Tap the reset and scan enable trees where they have room
set enable_tree [buffer_tree [[$block findBTerm $scan_enable_port] getNet]]
foreach inst $new_registers {
  set reset_tree [buffer_tree [buffer_root [reset_net [netlist_name $inst]]]]
  tap_tree [$inst findITerm RESET_B] $reset_tree $design_max_fanout
  tap_tree [$inst findITerm SCE] $enable_tree $design_max_fanout
}

# Stitch each new register into the chain of its nearest scan flop
set scan_masters [lmap {plain scan} $scan_swap {set scan}]
foreach inst $new_registers {
  stitch_new_register $inst $scan_masters $core_clock_port
}

# Keep the nets that new cells load within the fanout limit
set buffers [relieve_fanout $new_cells $design_max_fanout]
if {[llength $buffers] > 0} {
  spread_new_cells $buffers
  join_regions
  clear_fillers $buffers 20.0 7.6
  place_new_cells $buffers
  lappend new_cells {*}$buffers
}

# Route the touched nets again
route_touched $report_dir/route_drc.rpt

# Buffer the new loads on tight nets, size the new logic for setup, and route again
extract_parasitics -for_timing -ext_model_file $extraction_rules
global_route -start_incremental
set buffers [isolate_new_loads $new_cells $eco_isolate_margin]
if {[llength $buffers] > 0} {
  spread_new_cells $buffers
  join_regions
  clear_fillers $buffers 20.0 7.6
  place_new_cells $buffers
  lappend new_cells {*}$buffers
}
if {[llength [size_new_cells $new_cells $eco_setup_margin]] + [llength $buffers] > 0} {
  place_new_cells $new_cells
  route_touched $report_dir/route_drc.rpt
} else {
  global_route -end_incremental
}

# Delay the new registers' short paths, and route again
# The new flops may sit on other leaves than the flops that feed them, so a direct link can
# lose hold to the skew between the leaves. Each round of delays moves wires, so the check
# runs again on the new routes.
for {set round 0} {$round < 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  global_route -start_incremental
  set delays [delay_short_links $new_registers {func_slow func_fast shift_slow shift_fast} $hold_margin]
  if {[llength $delays] == 0} {
    global_route -end_incremental
    break
  }
  spread_new_cells $delays
  join_regions
  clear_fillers $delays 20.0 7.6
  place_new_cells $delays
  lappend new_cells {*}$delays
  route_touched $report_dir/route_drc.rpt
}
puts "Cells added: [llength $new_cells], of them registers: [llength $new_registers]"

# Repair the antenna faults left and route again
set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
puts "Antenna faults after the ECO route: $antenna_faults"
if {$antenna_faults > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
  puts "Antenna faults after repair: $antenna_faults"
}

# Fill the cleared rows and join the new cells to the supplies
filler_placement -prefix ${eco_prefix}_FILLER_ $filler_cells
global_connect
check_placement -verbose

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
puts $figures "cells_added [llength $new_cells]"
puts $figures "registers_added [llength $new_registers]"
puts $figures "antenna_faults $antenna_faults"
puts $figures "router_violations $violations"
close $figures
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $report_dir/eco_worst_paths.rpt
