# Core utilization of pchd

set flow_scripts [file normalize [file join [file dirname [info script]] .. flow]]
foreach {name value} {FLOW_NETLIST build/synth/pchd.v FLOW_SDC constraints/pchd_func.sdc FLOW_DIR build/flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $flow_scripts/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$flow_dir/$stage.odb"}]
set figures [expr {[info exists ::env(CHECK_FIGURES)] ? $::env(CHECK_FIGURES) : "build/checks/utilization.txt"}]

# Read the layout
puts "check_utilization: reading the $stage stage from $layout"
if {![file exists $layout]} {
  puts "check_utilization: no layout $layout"
  puts "check_utilization: FAIL"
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
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Add up cells and macros, leaving out fillers
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set count 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  }
  incr count
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "check_utilization: %d instances, cells %.0f um2, macros %.0f um2, core %.0f um2" \
  $count [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] [expr {$core_area / $dbu2}]]
puts [format "check_utilization: %s utilization %.2f%%" $stage [expr {100 * $utilization}]]
puts [format "check_utilization: %d spare cells and ties, %.0f um2, %.2f points of the utilization" \
  $spares [expr {$spare_area / $dbu2}] [expr {100 * $spare_area / $core_area}]]

# Keep the other stage's figures in the file
set lines {}
if {[file exists $figures]} {
  set handle [open $figures]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line ne "" && ![string match "${stage}_*" $line]} {
      lappend lines $line
    }
  }
  close $handle
}
lappend lines [format "%s_utilization %.4f" $stage $utilization]
lappend lines "${stage}_spare_cells $spares"
lappend lines [format "%s_spare_area_um2 %.0f" $stage [expr {$spare_area / $dbu2}]]
file mkdir [file dirname $figures]
set handle [open $figures w]
puts $handle [join $lines \n]
close $handle

# Hold the floorplan to its starting utilization
if {$stage eq "floorplan" && abs($utilization - $core_utilization) > $utilization_tolerance} {
  puts [format "check_utilization: %.2f%% is more than %.0f points from %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $utilization_tolerance}] [expr {100 * $core_utilization}]]
  puts "check_utilization: FAIL"
  exit 1
}
puts "check_utilization: PASS"
