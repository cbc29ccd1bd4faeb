# Placement reports and gates of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timer_counts.tcl]
set_thread_count $thread_count
set report_dir $flow_dir/reports
file mkdir $report_dir
set failures {}

# Read the placement
read_libraries
read_db $flow_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints and note any object they miss
# The query commands are wrapped while the file is read, so that a pattern matching nothing
# counts as a failure rather than a warning.
set sdc_misses {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query sdc_$query
  proc $query {args} [format {
    set found [sdc_%1$s {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::sdc_misses "%1$s $args"
    }
    return $found
  } $query]
}
read_sdc $sdc_file
foreach query $queries {
  rename $query ""
  rename sdc_$query $query
}
foreach miss $sdc_misses {
  puts "Constraint matches nothing: $miss"
}
if {[llength $sdc_misses] > 0} {
  lappend failures "[llength $sdc_misses] constraint(s) match nothing"
}

# Time at the slow corner with on-chip variation
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
source $rc_file
estimate_parasitics -placement

# Report setup slack by clock and recovery apart
sta::redirect_string_begin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set slack_text [sta::redirect_string_end]
regexp {worst slack max (-?[0-9.]+)} $slack_text match wns
regexp {worst slack min (-?[0-9.]+)} $slack_text match hold_wns
regexp {tns max (-?[0-9.]+)} $slack_text match tns
proc group_slack {group} {
  set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
  return [expr {[llength $ends] > 0 ? [get_property [lindex $ends 0] slack] : "none"}]
}
set setup_wns [tcl::mathfunc::min {*}[lsearch -all -inline -not -exact \
  [list [group_slack $core_clock_port] [group_slack $fe_clock_port]] none]]
set recovery_wns [group_slack asynchronous]
puts [format "Setup WNS %.3f ns, TNS %.3f ns, all checks" $wns $tns]
puts "Setup WNS [format %.3f $setup_wns] ns on the clock groups, recovery WNS $recovery_wns ns"
report_checks -path_delay max -path_group [list $core_clock_port $fe_clock_port] \
  -group_path_count $worst_path_count -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 3 > $report_dir/worst_paths.rpt
report_checks -path_delay max -path_group asynchronous -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $report_dir/recovery_paths.rpt
report_checks -path_delay min -digits 3 > $report_dir/hold_path.rpt
report_design_area
report_design_area > $report_dir/area.rpt

# Describe the worst paths of each clock
# Each path gets its logic depth, widest fan-out, wire length from pin to pin and wire delay,
# and a cause taken from these: wire when the pins lie far apart, fan-out when a driver feeds
# many pins, and logic otherwise.
set path_file [open $report_dir/worst_paths.txt w]
puts $path_file "group\tslack_ns\tdepth\tfanout\twire_um\twire_ns\tcause\tstart\tend"
foreach group [list $core_clock_port $fe_clock_port] {
  set ends [find_timing_paths -path_delay max -path_group $group -group_path_count $worst_path_count -endpoint_path_count 1]
  foreach end $ends {
    set depth 0
    set fanout 0
    set wire_length 0.0
    set wire_delay 0.0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set location [expr {[get_property $pin is_port] ? "" : [[sta::sta_to_db_pin $pin] getBBox]}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
        set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
        set fanout [expr {max($fanout, $loads)}]
      } elseif {$previous ne ""} {
        set wire_delay [expr {$wire_delay + $arrival - [lindex $previous 0]}]
        if {$location ne "" && [lindex $previous 1] ne ""} {
          set from [lindex $previous 1]
          set wire_length [expr {$wire_length + (abs([$from xCenter] - [$location xCenter]) \
            + abs([$from yCenter] - [$location yCenter])) / double($dbu)}]
        }
      }
      set previous [list $arrival $location]
    }
    set depth [expr {max(0, $depth - 1)}]
    set causes {}
    if {$wire_length > $wire_cause_length} {
      lappend causes wire
    }
    if {$fanout >= $fanout_cause_count} {
      lappend causes fan-out
    }
    if {[llength $causes] == 0} {
      lappend causes logic
    }
    set line [format "%s\t%.3f\t%d\t%d\t%.0f\t%.3f\t%s\t%s\t%s" $group [get_property $end slack] $depth $fanout \
      $wire_length $wire_delay [join $causes +] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    puts $path_file $line
    puts "Path $line"
  }
}
close $path_file

# Count unconstrained endpoints
set unconstrained [count_unconstrained_endpoints $report_dir/check_setup.rpt]
puts "Unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoint(s), listed in check_setup.rpt"
}

# Check the macros for overlap, grid and die
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] \
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

# Check that every supply pin is on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        puts "Supply pin without a net: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose > 0} {
  lappend failures "$loose supply pin(s) on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid check failed on $net: $message"
  }
}

# Measure the region densities against the average
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [instance_area [list $inst]]}]
  }
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach inst $macros {
  set free_area [expr {$free_area - [instance_area [list $inst]]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free_area [expr {$free_area - double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set average_density [expr {$cell_area / $free_area}]
puts [format "Average density %.1f%%" [expr {100 * $average_density}]]
set density_file [open $report_dir/region_density.rpt w]
foreach region [$block getRegions] {
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cells 0.0
  foreach group [$region getGroups] {
    set cells [expr {$cells + [instance_area [$group getInsts]]}]
  }
  set density [expr {$cells / $area}]
  set line [format "Region %-18s density %5.1f%% (%+5.1f points)" [$region getName] [expr {100 * $density}] \
    [expr {100 * ($density - $average_density)}]]
  puts $line
  puts $density_file $line
}
close $density_file

# Measure how far the capture registers stand from their macro's pins
set farthest 0.0
set farthest_name none
set captures [capture_registers]
set capture_file [open $report_dir/capture.rpt w]
foreach pair $captures {
  lassign $pair register pin
  set distance [pin_distance $pin $register]
  puts $capture_file [format "%6.1f um  %s  %s/%s" $distance [$register getName] \
    [[$pin getInst] getName] [[$pin getMTerm] getName]]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$register getName]
  }
}
close $capture_file
puts [format "Farthest capture register from its macro pin: %.1f um, %s, of %d" $farthest $farthest_name [llength $captures]]
if {[llength $captures] == 0} {
  lappend failures "no read-data capture registers found"
}

# Write the figures for the run table
set figures [open $report_dir/figures.txt w]
puts $figures [format "wns_ns %.3f" $wns]
puts $figures [format "setup_wns_ns %.3f" $setup_wns]
puts $figures "recovery_wns_ns $recovery_wns"
puts $figures [format "tns_ns %.3f" $tns]
puts $figures [format "hold_ns %.3f" $hold_wns]
puts $figures [format "area_um2 %.0f" $cell_area]
puts $figures [format "cells %d" [expr {[llength [$block getInsts]] - [llength $macros]}]]
puts $figures [format "capture_um %.1f" $farthest]
close $figures

# Write the DEF for pictures and sign-off
write_def $flow_dir/place.def

# Fail on any gate
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "Placement gates passed"
