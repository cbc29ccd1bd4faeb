# Routed layout picture of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# Read the routed DEF
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $flow_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set picture_dir $flow_dir/pictures
set layout_picture_width 800
file mkdir $picture_dir

# Map the units and the macro wrappers to the four colours
set colour_of [dict create]
foreach unit [concat $front_end_units {u_bbuf0 u_bbuf1}] {
  dict set colour_of $unit front_end
}
foreach unit $equalizer_units {
  dict set colour_of $unit equalizer
}
foreach unit [concat $deinterleaver_units $soft_banks] {
  dict set colour_of $unit deinterleaver
}
foreach unit [concat $decoder_units $east_macro] {
  dict set colour_of $unit decoder
}

# Assign every cell to a unit
# Clock nets take no part in the vote, so the tree's buffers stay unassigned and are drawn
# with the other cells.
set unit_of [assign_units [dict keys $colour_of]]
puts "Cells assigned to units: [dict size $unit_of]"

# Write the outline, the macros and the cells with their colours
proc box_line {colour box} {
  global dbu
  format "%s %.2f %.2f %.2f %.2f" $colour [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set shapes_file $picture_dir/layout_units.txt
set shapes [open $shapes_file w]
puts $shapes [box_line die [$block getDieArea]]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set colour macro
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set colour fill
  } elseif {[string match spare_* [$inst getName]]} {
    set colour spare
  } elseif {[dict exists $unit_of [$inst getName]]} {
    set colour [dict get $colour_of [dict get $unit_of [$inst getName]]]
  } else {
    set colour other
  }
  dict incr counts $colour
  puts $shapes [box_line $colour [$inst getBBox]]
}
close $shapes
dict for {colour count} $counts {
  puts "Cells drawn as $colour: $count"
}

# Paint the boxes with KLayout
# OpenROAD colours single instances only with its window open, so the picture is drawn from
# the list of boxes instead.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set painter [file join [file dirname [info script]] layout_picture.py]
exec $python $painter $shapes_file $picture_dir/layout.png $layout_picture_width >@ stdout 2>@ stderr
