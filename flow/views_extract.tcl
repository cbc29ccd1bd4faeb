# Abstract and netlist of pchd

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set view_dir $flow_dir
file mkdir $view_dir

# Read the level's routed layout
set layout $::env(VIEW_LAYOUT)
puts "Reading $layout"
read_db $layout

# Write the abstract and the routed netlist
write_abstract_lef -bloat_occupied_layers $view_dir/pchd.lef
write_verilog $view_dir/pchd.v
puts "Abstract and netlist written to $view_dir"
