# Liberty view check of pchd

set flow_scripts [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_scripts/settings.tcl
source $flow_scripts/views_corner.tcl
set view_dir $::env(VIEW_DIR)
set level $::env(VIEW_LEVEL)
set side $::env(CHECK_SIDE)
if {$side ni {flat view}} {
  error "CHECK_SIDE is $side, but must be flat or view"
}
set check_dir $view_dir/check
file mkdir $check_dir
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
  error "VIEW_MODE is $mode, but must be func or shift"
}
set view_name [expr {$mode eq "func" ? "pchd_$corner" : "pchd_${mode}_$corner"}]
set view_lib [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$view_dir/$view_name.lib"}]
set constraints $check_dir/${mode}_$corner.sdc
set flat_table $check_dir/[string map {pchd flat} $view_name].tsv

# Allow 5 ps between view and flat block
# Reading the view's tables between their slew and load points costs up to 2 ps on a clean
# view. A tolerance of 5 ps, a tenth of the hold uncertainty, keeps that out and still
# catches a view that moves a port's timing.
set tolerance 0.005

# Ports checked, by mode and interface
set mode_interfaces {
  func {
    west_samples {smp_data[*] smp_valid}
    west_ready {smp_ready}
    east_block {blk_data[*] blk_valid}
    east_ready {blk_ready}
    radio_control {rf_ctrl[*]}
    reset {core_rst_n fe_rst_n}
  }
  shift {
    scan_in {scan_in[*]}
    scan_out {scan_out[*]}
    reset {core_rst_n fe_rst_n}
    scan_control {scan_en test_mode}
    held_inputs {smp_data[*] smp_valid blk_ready}
  }
}
set interfaces [dict get $mode_interfaces $mode]

# Find the worst slack of the paths from or to a port
proc worst_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Time every checked port at both path delays
# Inputs give setup and hold, outputs the late and early clock-to-output. A port held by case
# analysis gives its value instead, taken at the block's own pin.
proc port_slacks {interfaces block_prefix} {
  set rows {}
  dict for {interface patterns} $interfaces {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        set block_pin [expr {$block_prefix eq "" ? [sta::get_port_pin $port] : [get_pins -quiet $block_prefix$name]}]
        if {[llength $block_pin] != 1} {
          set state missing
        } elseif {[worst_slack [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}] $port \
          -path_delay min_max] ne ""} {
          set state timed
        } else {
          set state held_[sta::pin_sim_logic_value $block_pin]
        }
        lappend rows [list $interface $name held $state]
        continue
      }
      if {[get_property $port direction] eq "input"} {
        lappend rows [list $interface $name setup [worst_slack -from $port -path_delay max]]
        lappend rows [list $interface $name hold [worst_slack -from $port -path_delay min]]
      } else {
        lappend rows [list $interface $name late_out [worst_slack -to $port -path_delay max]]
        lappend rows [list $interface $name early_out [worst_slack -to $port -path_delay min]]
      }
    }
  }
  return $rows
}

# Time the flat routed block
if {$side eq "flat"} {
  puts "Timing the flat $level block at the $corner corner, $mode mode"
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_verilog $view_dir/pchd.v
  link_design $design

  # Take the delivered constraints without the driving cells, as the view was written
  set sdc_in [open $view_dir/pchd_${mode}_$corner.sdc r]
  set sdc_out [open $constraints w]
  while {[gets $sdc_in line] >= 0} {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
  read_sdc $constraints
  read_spef $view_dir/pchd_$corner.spef

  set file [open $flat_table w]
  foreach row [port_slacks $interfaces ""] {
    puts $file [join $row \t]
  }
  close $file
  puts "Flat port slacks written to $flat_table"
  exit 0
}

# Wrap the view in a top with the block's own ports
puts "Timing $view_lib at the $corner corner, $mode mode"
set netlist [open $view_dir/pchd.v r]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line match direction range name]} {
    lappend declarations [list $direction $range $name]
  }
}
close $netlist
set names [lmap declaration $declarations {lindex $declaration 2}]
set wrapper $check_dir/pchd_view_check.v
set file [open $wrapper w]
puts $file "module pchd_view_check ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $file "  $direction $range $name;"
}
puts $file "  $design u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $file "endmodule"
close $file

# Time the view with the same constraints
# Keep the derates. The view's setup and hold tables include them already, but its delays
# are written without them.
read_liberty $view_lib
read_verilog $wrapper
link_design pchd_view_check
read_sdc $constraints

# Compare each port with the flat block
if {![file exists $flat_table]} {
  puts "FAIL: $flat_table is missing"
  exit 1
}
set flat {}
set file [open $flat_table r]
while {[gets $file line] >= 0} {
  lassign [split $line \t] interface port check slack
  dict set flat $port,$check $slack
}
close $file
set failures {}
set summary {}
set counts {}
set table [open $check_dir/ports_[file rootname [file tail $view_lib]].tsv w]
puts $table "interface\tport\tcheck\tflat_ns\tview_ns\tdifference_ps"
set untimed {}
set timed_ports {}
set views_held {}
foreach row [port_slacks $interfaces u_block/] {
  lassign $row interface port check slack
  set reference [expr {[dict exists $flat $port,$check] ? [dict get $flat $port,$check] : ""}]

  # Compare a held port by its value and the absence of timed paths
  if {$check eq "held"} {
    puts $table [format "%s\t%s\t%s\t%s\t%s\t-" $interface $port $check $reference $slack]
    if {$reference ne $slack || ![string match held_* $slack]} {
      lappend failures "$port is $reference in the flat block, but $slack in the view"
    }
    dict lappend summary $interface,held $port
    dict set views_held $port $slack
    continue
  }

  # Accept a check that neither side times, such as a hold that the mode drops
  if {$slack eq "" && $reference eq ""} {
    puts $table [format "%s\t%s\t%s\t-\t-\tuntimed" $interface $port $check]
    dict lappend untimed $interface,$check $port
    continue
  }
  if {$slack eq "" || $reference eq ""} {
    lappend failures "$port $check has no timed path in the [expr {$slack eq "" ? "view" : "flat block"}]"
    continue
  }
  dict set timed_ports $port 1
  set difference [expr {$slack - $reference}]
  puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.1f" $interface $port $check $reference $slack [expr {$difference * 1000}]]
  if {abs($difference) > $tolerance} {
    lappend failures [format "%s %s differs by %.1f ps (flat %.4f ns, view %.4f ns)" $port $check \
      [expr {$difference * 1000}] $reference $slack]
  }
  set key $interface,$check
  dict incr counts $key
  if {![dict exists $summary $key] || abs($difference) > abs([lindex [dict get $summary $key] 3])} {
    dict set summary $key [list $port $reference $slack $difference]
  }
}
close $table

# Require a timed check on every port that is not held
dict for {key ports} $untimed {
  foreach port $ports {
    if {![dict exists $timed_ports $port]} {
      lappend failures "$port has no timed check in either the flat block or the view"
    }
  }
}

# Print the worst difference of each interface and check
puts [format "Liberty view %s against the flat %s block, %s corner, %s mode, tolerance %.0f ps" \
  [file tail $view_lib] $level $corner $mode [expr {$tolerance * 1000}]]
puts [format "%-14s %-10s %5s  %-14s %10s %10s %8s" interface check ports "worst port" "flat ns" "view ns" "diff ps"]
dict for {key entry} $summary {
  lassign [split $key ,] interface check
  if {$check eq "held"} {
    foreach port $entry {
      puts [format "%-14s %-10s %5d  %-14s %10s %10s %8s" $interface $check 1 $port \
        [dict get $flat $port,held] [dict get $views_held $port] -]
    }
    continue
  }
  lassign $entry port reference slack difference
  puts [format "%-14s %-10s %5d  %-14s %10.4f %10.4f %8.1f" $interface $check [dict get $counts $key] \
    $port $reference $slack [expr {$difference * 1000}]]
}
dict for {key ports} $untimed {
  lassign [split $key ,] interface check
  puts [format "%-14s %-10s %5d  %-14s %10s %10s %8s" $interface $check [llength $ports] [lindex $ports 0] \
    untimed untimed -]
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "Liberty view check failed: [llength $failures] fault(s)"
  exit 1
}
puts [format "Liberty view check passed: %d checks within %.0f ps" [dict size $flat] [expr {$tolerance * 1000}]]
