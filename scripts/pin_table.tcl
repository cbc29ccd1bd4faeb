# Pin table of pchd

if {$argc != 4} {
  puts stderr "usage: tclsh scripts/pin_table.tcl LAYOUT.def FUNC.sdc SHIFT.sdc PIN_PLAN.csv"
  exit 2
}
lassign $argv def_file func_sdc shift_sdc plan_file

# Read the pin plan: port, group, edge, layer, x, y
set plan {}
set file [open $plan_file]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "port,*" $line]} {
    continue
  }
  set fields [split $line ","]
  if {[llength $fields] != 6} {
    puts stderr "pin_table: cannot read the plan line '$line'"
    exit 1
  }
  lassign $fields port group edge layer x y
  dict set plan $port [list $group $edge $y]
}
close $file
if {[dict size $plan] == 0} {
  puts stderr "pin_table: $plan_file holds no pin"
  exit 1
}

# Read the signal pins of the routed DEF
set file [open $def_file]
set text [read $file]
close $file
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]
    || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_lx die_ly die_ux die_uy]
    || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_section]} {
  puts stderr "pin_table: $def_file has no units, outline or pin section"
  exit 1
}
set pins {}
regsub -all {\n\s*- } $pin_section "\x01" pin_section
foreach entry [lrange [split $pin_section "\x01"] 1 end] {
  if {[string match "* + SPECIAL *" $entry]} {
    continue
  }
  if {![regexp {^(\S+) .*\+ DIRECTION (\S+).*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
        $entry -> name direction layer shape_lx shape_ly shape_ux shape_uy x y]} {
    puts stderr "pin_table: cannot read the pin entry '[string range $entry 0 60]'"
    exit 1
  }

  # Find the edge that the pin shape touches
  if {$x + $shape_lx == $die_lx} {
    lassign [list west $y] edge along
  } elseif {$x + $shape_ux == $die_ux} {
    lassign [list east $y] edge along
  } elseif {$y + $shape_ly == $die_ly} {
    lassign [list south $x] edge along
  } elseif {$y + $shape_uy == $die_uy} {
    lassign [list north $x] edge along
  } else {
    puts stderr "pin_table: $name at ($x $y) is on no edge"
    exit 1
  }
  dict set pins $name [list [string tolower $direction] $layer $edge [expr {double($along) / $dbu}]]
}
puts stderr "pin_table: [dict size $pins] signal pins read from $def_file"
if {[dict size $pins] == 0} {
  puts stderr "pin_table: no signal pin found"
  exit 1
}

# Evaluate a mode's constraints, recording what each port gets
# The SDC runs in a child interpreter whose timing commands only note the clock, delay, bound or
# case value of each port, so no timer is needed. Every other command does nothing.
proc read_constraints {sdc_file} {
  global pins
  set file [open $sdc_file]
  set body [read $file]
  close $file
  set sdc [interp create]
  $sdc eval [list set ports [dict keys $pins]]
  $sdc eval {
    set records {}
    proc unknown {args} {}
    proc source {args} {}
    proc get_clocks {names} { return $names }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc get_ports {patterns} {
      global ports
      set found {}
      foreach pattern $patterns {
        set pattern [string map {[ \\[ ] \\]} $pattern]
        lappend found {*}[lsearch -all -inline -glob $ports $pattern]
      }
      return $found
    }
    proc note {kind targets value} {
      global records
      foreach port $targets {
        lappend records [list $kind $port $value]
      }
    }
    proc create_clock {args} {
      note clock [lindex $args end] [dict get [lrange $args 0 end-1] -period]
    }
    proc set_case_analysis {value targets} {
      note case $targets $value
    }
    proc port_delay {kind arguments} {
      set rest $arguments
      set clock ""
      set side ""
      while {[llength $rest] > 1} {
        set rest [lassign $rest word]
        switch -- $word {
          -clock { set rest [lassign $rest clock] }
          -reference_pin { set rest [lrange $rest 1 end] }
          -max - -min { set side $word }
          default { set delay $word }
        }
      }
      if {$side eq "-max"} {
        note $kind [lindex $rest 0] [list $clock $delay]
      }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
    proc set_max_delay {args} {
      set delay [lsearch -inline -regexp $args {^[0-9.]+$}]
      foreach flag {-from -to} {
        set at [lsearch -exact $args $flag]
        if {$at >= 0} {
          note bound [lindex $args $at+1] $delay
        }
      }
    }
  }
  $sdc eval $body
  set records [$sdc eval {set records}]
  interp delete $sdc
  puts stderr "pin_table: [llength $records] port constraints read from $sdc_file"
  return $records
}

# Describe what one port gets in one mode
proc port_budget {records port} {
  set clock ""
  set budget ""
  foreach record [lsearch -all -inline -exact -index 1 $records $port] {
    lassign $record kind name value
    switch -- $kind {
      clock { return [list "" "clock, [format %g $value] ns"] }
      case { return [list "" "held at $value"] }
      input - output {
        lassign $value clock delay
        set budget "$kind [format %g $delay] ns"
      }
      bound {
        if {$budget eq ""} {
          set budget "unclocked, at most [format %g $value] ns"
        }
      }
    }
  }
  return [list $clock $budget]
}

# Read both modes
set func_records [read_constraints $func_sdc]
set shift_records [read_constraints $shift_sdc]

# Print the table, edge by edge from the west, each edge in order along it
set edge_order {west 0 north 1 east 2 south 3}
set rows {}
dict for {name pin} $pins {
  lassign $pin direction layer edge along
  lassign [port_budget $func_records $name] func_clock func_budget
  lassign [port_budget $shift_records $name] shift_clock shift_budget
  set clock [expr {$func_clock ne "" ? $func_clock : $shift_clock}]
  if {$func_budget eq "" && $shift_budget eq ""} {
    puts stderr "pin_table: $name has no constraint in either mode"
    exit 1
  }
  if {![dict exists $plan $name]} {
    puts stderr "pin_table: $name is not in the plan"
    exit 1
  }
  lassign [dict get $plan $name] group plan_edge plan_y
  if {$plan_edge ne $edge} {
    puts stderr "pin_table: $name is on the $edge edge, planned on the $plan_edge edge"
    exit 1
  }
  lappend rows [list [dict get $edge_order $edge] $along $name $direction $layer $clock $func_budget $shift_budget $edge $group $plan_y]
}
if {[dict size $plan] != [llength $rows]} {
  puts stderr "pin_table: the plan holds [dict size $plan] pins, the layout [llength $rows]"
  exit 1
}
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
puts ".. csv-table::"
puts "   :header: Edge, Group, Pin, Direction, Layer, \"Plan (um)\", \"Layout (um)\", Clock, Operation, Scan shift"
puts "   :widths: 5, 9, 13, 7, 7, 7, 7, 8, 20, 17"
puts ""
foreach row $rows {
  lassign $row order along name direction layer clock func_budget shift_budget edge group plan_y
  puts [format {   %s, %s, ``%s``, %s, %s, %.2f, %.2f, %s, %s, %s} $edge $group $name $direction $layer \
    $plan_y $along $clock \
    [expr {$func_budget eq "" ? "" : "\"$func_budget\""}] [expr {$shift_budget eq "" ? "" : "\"$shift_budget\""}]]
}
puts stderr "pin_table: [llength $rows] rows written"
