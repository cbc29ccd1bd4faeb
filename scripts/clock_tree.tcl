# Clock tree check of pchd

set flow_scripts [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_scripts/settings.tcl
source $flow_scripts/common.tcl
set report_dir $flow_dir/reports
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : "$flow_dir/final.odb"}]
set constraints [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : $sdc_file}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$report_dir/clock_tree.txt"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set reserve [expr {[info exists ::env(CLOCK_RESERVE)] ? $::env(CLOCK_RESERVE) : 1}]
set failures {}
set figures {}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

proc figure {name value} {
  global figures
  puts "$name $value"
  lappend figures "$name $value"
}

# Read the layout at the chosen corner
puts "Reading $layout at the $corner corner"
if {$corner eq "fast"} {
  foreach lib $fast_libs {
    read_liberty $lib
  }
} elseif {$corner eq "slow"} {
  read_libraries
} else {
  fail "no corner $corner, only slow or fast"
  exit 1
}
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $constraints
source $rc_file

# Take the wires from a given parasitics file, from extraction when routed, else from estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$parasitics ne ""} {
  puts "Reading the parasitics in $parasitics"
  read_spef $parasitics
} elseif {$routed} {
  puts "Extracting the routed wires"
  extract_parasitics -for_timing -ext_model_file $extraction_rules
} else {
  puts "Estimating the wires from the placement"
  estimate_parasitics -placement
}

# Collect the arrival at every clk_core sink
# Sinks are register clock pins and macro clock pins. Arrivals are the late ones of the corner
# read, with the SDC's derates, so insertion delay and skew are both read on the late edge.
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
      continue
    }
    if {![get_property $pin is_register_clock] && !([$master isBlock] && [get_property $pin is_clock])} {
      continue
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $core_clock_port] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    lappend arrivals [list $arrival [$inst getName]/[[$iterm getMTerm] getName] [$master isBlock]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
set macro_pins [lsearch -all -inline -index 2 $arrivals 1]
puts "Sinks of $core_clock_port: [llength $arrivals], of them macro clock pins: [llength $macro_pins]"

# Measure insertion delay and skew
if {[llength $arrivals] == 0} {
  fail "no sink of $core_clock_port was found"
} else {
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  figure corner $corner
  figure sinks [llength $arrivals]
  figure macro_clock_pins [llength $macro_pins]
  figure insertion_delay_ns [format %.3f $latest]
  figure skew_ns [format %.3f $skew]
  figure earliest_sink "$earliest_pin [format %.3f $earliest]"
  figure latest_sink "$latest_pin [format %.3f $latest]"
  if {$latest > $max_insertion_delay} {
    fail [format "insertion delay %.3f ns at %s is over %.3f ns" $latest $latest_pin $max_insertion_delay]
  }
  if {$skew > $max_clock_skew} {
    fail [format "skew %.3f ns from %s to %s is over %.3f ns" $skew $earliest_pin $latest_pin $max_clock_skew]
  }
}

# Check that no macro is clocked after the registers that capture its read data
set arrival_of [dict create]
foreach entry $arrivals {
  dict set arrival_of [lindex $entry 1] [lindex $entry 0]
}
set pairs [capture_registers]
set worst_lead ""
foreach pair $pairs {
  lassign $pair register data_pin
  regexp {^([A-Z])_} [[$data_pin getMTerm] getName] match port
  set macro_clock "[[$data_pin getInst] getName]/${port}_CLK"
  set register_clock "[$register getName]/CLK"
  if {![dict exists $arrival_of $macro_clock] || ![dict exists $arrival_of $register_clock]} {
    fail "no clock arrival at $macro_clock or $register_clock"
    continue
  }
  set lead [expr {[dict get $arrival_of $register_clock] - [dict get $arrival_of $macro_clock]}]
  if {$worst_lead eq "" || $lead < [lindex $worst_lead 0]} {
    set worst_lead [list $lead $macro_clock $register_clock]
  }
}
figure capture_pairs [llength $pairs]
if {[llength $macro_pins] > 0 && [llength $pairs] == 0} {
  fail "macros are clocked but no read-data capture register was found"
}
if {$worst_lead ne ""} {
  lassign $worst_lead lead macro_clock register_clock
  figure least_macro_lead_ns "[format %.3f $lead] $macro_clock before $register_clock"
  if {$lead < 0} {
    fail [format "%s is clocked %.3f ns after its capture register %s" $macro_clock [expr {-$lead}] $register_clock]
  }
}

# Count the free sink slots on the register leaves under each gate with a reserve
# Each leaf's free slots are the fan-out limit less its loads. Leaves that clock only gates
# take no new register, so they are left out.
foreach {unit slots} $eco_unit_slots {
  set gates [reserve_gates $unit]
  if {[llength $gates] == 0} {
    fail "no clock gate with a reserve was found for $unit"
    continue
  }
  set leaves 0
  foreach gate $gates {
    foreach leaf [gate_leaves $gate] {
      if {![register_leaf $leaf]} {
        continue
      }
      incr leaves
      if {[lindex $leaf 1] > $design_max_fanout} {
        fail "leaf [[lindex $leaf 0] getName] under $unit drives [lindex $leaf 1] sinks, over $design_max_fanout"
      }
    }
  }
  set free [free_slots [list $unit] $design_max_fanout]
  figure ${unit}_gates [llength $gates]
  figure ${unit}_register_leaves $leaves
  figure ${unit}_free_slots $free
  figure ${unit}_reserve $slots
  if {$reserve && $free < $slots} {
    fail "the register leaves under $unit keep $free free sink slots, fewer than $slots"
  }
}

# Write the figures and give the verdict
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file "layout $layout"
foreach line $figures {
  puts $file $line
}
foreach failure $failures {
  puts $file "FAIL: $failure"
}
close $file
puts "Figures written to $report_file"
if {[llength $failures] > 0} {
  puts "Clock tree check failed: [llength $failures] fault(s)"
  exit 1
}
puts "Clock tree check passed"
