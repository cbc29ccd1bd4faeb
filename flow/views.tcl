# Hand-off views of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
set view_dir $flow_dir/views
file mkdir $view_dir

# Pick the corner of this session
# Each corner's Liberty view is written in a session of its own, because with several
# corners loaded the fast view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix.lib
foreach master $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_suffix.lib
}
read_db $flow_dir/final.odb

# Extract the parasitics once, with the slow session
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $view_dir/pchd.spef
  write_abstract_lef -bloat_occupied_layers $view_dir/pchd.lef
  write_verilog $view_dir/pchd.v
} else {
  read_spef $view_dir/pchd.spef
}

# Read the constraints without the driving cells, which would count into every arc
set sdc_in [open $sdc_file r]
set sdc_out [open $view_dir/pchd_view.sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $view_dir/pchd_view.sdc

# Write the timing view
write_timing_model -library_name pchd_$corner $view_dir/pchd_$corner.lib
puts "Views of corner $corner written"
