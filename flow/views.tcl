# Liberty view of pchd at one corner and mode

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_corner.tcl]
set_thread_count $thread_count
set view_dir $flow_dir
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
  error "VIEW_MODE is $mode, but must be func or shift"
}

# Name the functional view by corner alone and the shift view by mode and corner
set view_name [expr {$mode eq "func" ? "pchd_$corner" : "pchd_${mode}_$corner"}]

# Read the routed layout at this corner alone
# Each corner's view is written in a session of its own, because with several corners loaded
# the fast view takes the slow corner's clock-to-output.
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(VIEW_LAYOUT)

# Read this corner's constraints of the mode without the driving cells
# A driving cell would count into every arc of the view, and the top level drives the pins
# with its own cells.
set sdc_in [open $view_dir/pchd_${mode}_$corner.sdc r]
set view_sdc $view_dir/[string map {pchd liberty} $view_name].sdc
set sdc_out [open $view_sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $view_sdc

# Bring in the wires
# The timer sees the extracted wires only once the SPEF is read. Without it the slow view was
# written from pin loads alone and its clock tree came out 0.3 to 0.4 ns short.
read_spef $corner_spef

# Write the timing view
write_timing_model -library_name $view_name $view_dir/$view_name.lib
puts "Liberty view of corner $corner, $mode mode, written"

# Find the unclocked inputs of the mode
# These are bounded by set_max_delay -ignore_clock_latency, but the view writes them as setup
# arcs less the clock latency at each register, which read 0.66 to 1.38 ns optimistic on the
# reset ports at the slow corner.
set unclocked_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]] || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    continue
  }
  set path_ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
  if {[llength $path_ends] > 0 && [lsearch -not -exact [lmap path_end $path_ends {
    get_property $path_end startpoint_clock}] ""] < 0} {
    lappend unclocked_inputs $name
  }
}
puts "Unclocked inputs: [llength $unclocked_inputs]"

# Write their arcs again with no latency at the register clock pins
# The clocks stay propagated, so each check still sees its register's clock slew.
set_clock_latency 0 [all_registers -clock_pins]
set zero_latency_lib $view_dir/liberty_${mode}_${corner}_zero_latency.lib
write_timing_model -library_name $view_name $zero_latency_lib

# Find a pin's group in a view's lines
proc pin_group {lines name} {
  set first [lsearch -exact $lines "    pin(\"$name\") \{"]
  if {$first < 0} {
    error "pin $name is missing from a written view"
  }
  set last [lsearch -exact -start $first $lines "    \}"]
  return [list $first $last]
}

# Move those pins' groups into the view, with their table templates renamed
set file [open $zero_latency_lib r]
set zero_text [read $file]
close $file
set zero_lines [split $zero_text \n]
set file [open $view_dir/$view_name.lib r]
set view_lines [split [read $file] \n]
close $file
set templates {}
foreach {match template} [regexp -all -inline {lu_table_template\((\w+)\)} $zero_text] {
  regexp "lu_table_template\\($template\\) \\{\[^\}\]*\\}" $zero_text body
  dict set templates $template $body
}
set used {}
foreach name $unclocked_inputs {
  lassign [pin_group $zero_lines $name] first last
  set group {}
  foreach line [lrange $zero_lines $first $last] {
    if {[regexp {\((template_\d+)\)} $line match template]} {
      dict set used $template 1
      set line [string map [list "($template)" "(zero_latency_$template)"] $line]
    }
    lappend group $line
  }
  lassign [pin_group $view_lines $name] first last
  set view_lines [lreplace $view_lines $first $last {*}$group]
}
set cell_line [lsearch -regexp $view_lines {^  cell ?\(}]
if {$cell_line < 0} {
  error "no cell group was found in $view_dir/$view_name.lib"
}
set definitions {}
foreach template [dict keys $used] {
  set body [string map [list "($template)" "(zero_latency_$template)"] [dict get $templates $template]]
  lappend definitions {*}[split "  $body" \n]
}
set view_lines [linsert $view_lines $cell_line {*}$definitions]
set file [open $view_dir/$view_name.lib w]
puts -nonewline $file [join $view_lines \n]
close $file
file delete $zero_latency_lib
puts "Arcs of [join $unclocked_inputs {, }] written with no clock latency"
