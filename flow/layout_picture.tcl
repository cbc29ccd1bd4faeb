# Routed layout picture of pchd

source [file join [file dirname [info script]] settings.tcl]

# Read the routed DEF
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $flow_dir/final.def
set picture_dir $flow_dir/pictures
file mkdir $picture_dir

# Draw the routed layout without fill cells
save_image -width $picture_width -display_option {"Instances/Physical/Fill cell" false} \
  $picture_dir/layout.png
puts "Picture saved in $picture_dir"
