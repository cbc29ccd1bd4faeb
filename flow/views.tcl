# Liberty view of pchd at one corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_corner.tcl]
set_thread_count $thread_count
set view_dir $flow_dir

# Read the routed layout at this corner alone
# Each corner's view is written in a session of its own, because with several corners loaded
# the fast view takes the slow corner's clock-to-output.
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(VIEW_LAYOUT)

# Read this corner's functional constraints without the driving cells
# A driving cell would count into every arc of the view, and the top level drives the pins
# with its own cells.
set sdc_in [open $view_dir/pchd_func_$corner.sdc r]
set sdc_out [open $view_dir/liberty_$corner.sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $view_dir/liberty_$corner.sdc

# Bring in the wires
# The timer sees the extracted wires only once the SPEF is read. Without it the slow view was
# written from pin loads alone and its clock tree came out 0.3 to 0.4 ns short.
read_spef $corner_spef

# Write the timing view
write_timing_model -library_name pchd_$corner $view_dir/pchd_$corner.lib
puts "Liberty view of corner $corner written"
