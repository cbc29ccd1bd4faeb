# Clock leaves of an ECO's new registers

set flow_scripts [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_scripts/settings.tcl
set start_layout [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : ""}]
set eco_layout [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : ""}]
set table_file [expr {[info exists ::env(ECO_TABLE)] ? $::env(ECO_TABLE) : ""}]

# Follow a clock net up through buffers and inverters to its clock gate or port
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] > 0 ? "port [[lindex $bterms 0] getName]" : "none"}]
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "[$driver getName] ([[$driver getMaster] getName])"
    }
    set net [$input getNet]
  }
  return "none"
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
      incr count
    }
  }
  return $count
}

# Write the leaves and cell names of the layout before the ECO, in a session of its own
if {[info exists ::env(ECO_DUMP)]} {
  puts "Reading $::env(ECO_DUMP_LAYOUT)"
  read_db $::env(ECO_DUMP_LAYOUT)
  set channel [open $::env(ECO_DUMP) w]
  foreach net [[ord::get_db_block] getNets] {
    set sinks [clock_sinks $net]
    set driver [leaf_driver $net]
    if {$sinks > 0 && $driver ne "" && ![[$driver getMaster] isSequential]} {
      puts $channel [list leaf [$net getName] [$driver getName] $sinks]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    puts $channel [list cell [$inst getName]]
    if {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL" && [[$inst findITerm D] getNet] ne "NULL"} {
      puts $channel [list data [$inst getName] [[[$inst findITerm D] getNet] getName]]
    }
  }
  close $channel
  puts "Leaves written to $::env(ECO_DUMP)"
  exit 0
}

# Read the leaves and cell names from before the ECO
set before [dict create]
set old_names [dict create]
set old_data [dict create]
set channel [open $start_layout r]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    leaf { dict set before [lindex $line 1] [lrange $line 2 3] }
    data { dict set old_data [lindex $line 1] [lindex $line 2] }
    default { dict set old_names [lindex $line 1] 1 }
  }
}
close $channel
if {[dict size $before] == 0} {
  puts "FAIL: no clock leaf read from $start_layout"
  exit 1
}

# Tell a pin held by a tie cell
proc tied {iterm} {
  set driver [leaf_driver [$iterm getNet]]
  return [expr {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

# List the new registers with their leaves
# A spare flop whose clock is no longer tied counts as new. With ECO_DATA_CHANGES set, so does
# a register whose data pin the ECO moved to another net.
set data_changes [expr {[info exists ::env(ECO_DATA_CHANGES)] && $::env(ECO_DATA_CHANGES)}]
puts "Reading $eco_layout"
read_db $eco_layout
set rows {}
set off_gate 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  set changed [expr {![dict exists $old_names $name]}]
  if {[string match spare_* $name] && ![tied [$inst findITerm CLK]]} {
    set changed 1
  }
  if {$data_changes && [dict exists $old_data $name] &&
      [dict get $old_data $name] ne [[[$inst findITerm D] getNet] getName]} {
    set changed 1
  }
  if {!$changed} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set driver [leaf_driver $net]
  set gate [clock_source $net]
  if {![dict exists $before [$net getName]]} {
    set slots "new leaf"
    incr off_gate
  } else {
    lassign [dict get $before [$net getName]] old_driver sinks
    set slots [expr {$clock_cluster_size - $sinks}]
  }
  if {[string match "port *" $gate] || $gate eq "none" || [string match "* (*)" $gate]} {
    incr off_gate
  }

  # Count a net that otherwise clocks only clock gates as no leaf
  set registers 0
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && $other ne $inst && [[$other getMaster] isSequential] && [$other findITerm GCLK] eq "NULL"} {
      incr registers
    }
  }
  if {$registers == 0 && [dict exists $before [$net getName]]} {
    puts "[$inst getName] is on [$net getName], which clocks no other register"
    incr off_gate
  }
  lappend rows [list [string map {\\ ""} [$inst getName]] $gate [$driver getName] [$net getName] $slots [clock_sinks $net]]
}

# Write the table
set channel [open $table_file w]
puts $channel ".. list-table::\n   :header-rows: 1\n"
puts $channel "   * - Register\n     - Clock gate\n     - Leaf driver\n     - Free slots before\n     - Sinks after"
foreach row [lsort -index 0 $rows] {
  lassign $row name gate driver net slots after
  puts $channel "   * - ``$name``\n     - ``$gate``\n     - ``$driver``\n     - $slots\n     - $after"
}
close $channel
puts "New or changed registers: [llength $rows], not on a leaf of a clock gate: $off_gate"
puts "Table written to $table_file"
if {[llength $rows] == 0} {
  puts "FAIL: no new register found"
  exit 1
}
if {$off_gate > 0} {
  puts "FAIL: $off_gate new registers are not on an existing leaf of a clock gate"
  exit 1
}
