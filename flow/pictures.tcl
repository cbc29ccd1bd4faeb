# Placement pictures of pchd

source [file join [file dirname [info script]] settings.tcl]

# Read the placed DEF
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $flow_dir/place.def
set picture_dir $flow_dir/pictures
file mkdir $picture_dir

# Draw the placement without the supply wires
save_image -width $picture_width -display_option {"Nets/Power" false} \
  -display_option {"Nets/Ground" false} $picture_dir/placement.png

# Draw the placement density map
gui::set_heatmap Placement rebuild
gui::set_heatmap Placement ShowLegend 1
save_image -width $picture_width -display_option {"Heat Maps/Placement Density" true} \
  $picture_dir/density.png
puts "Pictures saved in $picture_dir"
