# Spare island map of pchd

set flow_scripts [file normalize [file join [file dirname [info script]] .. flow]]
foreach {name value} {FLOW_NETLIST build/synth/pchd.v FLOW_SDC constraints/pchd_func.sdc FLOW_DIR build/flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $flow_scripts/settings.tcl
set layout [expr {[info exists ::env(SPARE_LAYOUT)] ? $::env(SPARE_LAYOUT) : "$flow_dir/final.odb"}]
set table_file [expr {[info exists ::env(SPARE_TABLE)] ? $::env(SPARE_TABLE) : "build/checks/spare_map.rst"}]

# Read the layout
if {![file exists $layout]} {
  puts "FAIL: no layout $layout"
  exit 1
}
read_db $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Gather the islands by their cells
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)_\d+$} [$inst getName] match index role]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend islands $index [list $role [$box xCenter] [$box yCenter]]
}
if {[dict size $islands] == 0} {
  puts "FAIL: no spare island in $layout"
  exit 1
}

# Check each island's content and find its centre
set expected [dict create]
foreach {role master count} $spare_island {
  dict set expected $role $count
}
set centres {}
set faults 0
set spares 0
dict for {index cells} $islands {
  set counts [dict create]
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign $cell role x y
    dict incr counts $role
    lappend xs $x
    lappend ys $y
  }
  dict for {role count} $expected {
    set found [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
    incr spares $found
    if {$found != $count} {
      puts "FAIL: island $index holds $found of $role, not $count"
      incr faults
    }
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  lappend centres [list $index $cx $cy]
}
puts "Spare islands: [dict size $islands], spare cells: $spares"

# Measure each control register's distance to its nearest island
set rows {}
foreach unit $spare_dense_units {
  set distances {}
  set farthest ""
  foreach inst [$block getInsts] {
    if {![regexp "^${unit}\[./\]" [$inst getName]] || ![[$inst getMaster] isSequential]
        || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set best inf
    foreach centre $centres {
      lassign $centre index cx cy
      set distance [expr {(abs([$box xCenter] - $cx) + abs([$box yCenter] - $cy)) / $dbu}]
      set best [expr {min($best, $distance)}]
    }
    lappend distances $best
    if {$farthest eq "" || $best > [lindex $farthest 1]} {
      set farthest [list [$inst getName] $best]
    }
  }
  if {[llength $distances] == 0} {
    puts "FAIL: no register found under $unit"
    incr faults
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  set within [llength [lmap distance $distances {expr {$distance <= $spare_reach ? 1 : [continue]}}]]
  lappend rows [list $unit [llength $distances] $mean [lindex $farthest 1] [lindex $farthest 0] $within]
  puts [format "%s: %d registers, nearest island %.0f um on average, %.0f um at most (%s), %d within %.0f um" \
    $unit [llength $distances] $mean [lindex $farthest 1] [lindex $farthest 0] $within $spare_reach]
  if {$within < [llength $distances]} {
    puts [format "FAIL: %d registers of %s lie more than %.0f um from an island" \
      [expr {[llength $distances] - $within}] $unit $spare_reach]
    incr faults
  }
}

# Write the tables
file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel ".. list-table:: Distance from each control register to its nearest spare island (Manhattan, um)"
puts $channel "   :header-rows: 1\n"
puts $channel "   * - Unit\n     - Registers\n     - Mean\n     - Largest\n     - Farthest register"
foreach row $rows {
  lassign $row unit count mean most name
  puts $channel [format "   * - ``%s``\n     - %d\n     - %.0f\n     - %.0f\n     - ``%s``" $unit $count $mean $most [string map {\\ ""} $name]]
}
puts $channel "\n.. list-table:: Spare islands (centres, um)"
puts $channel "   :header-rows: 1\n"
puts $channel "   * - Island\n     - x\n     - y"
foreach centre [lsort -index 0 $centres] {
  lassign $centre index cx cy
  puts $channel [format "   * - %s\n     - %.0f\n     - %.0f" $index [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}
close $channel
puts "Tables written to $table_file"
if {$faults > 0} {
  puts "Spare map check failed: $faults fault(s)"
  exit 1
}
puts "Spare map check passed"
