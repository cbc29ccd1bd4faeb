# Floorplan of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Netlist: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Take the core frozen at RTL freeze
# The outline was sized from the frozen netlist at the starting utilization, and the
# limits hold the die area to it, so a later netlist keeps it and only reports its own
# utilization.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
lassign $frozen_core core_width core_height
puts [format "Starting utilization %.2f%% of the frozen core" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set die_ux [expr {$core_width + 2 * $core_margin_x}]
set die_uy [expr {$core_height + 2 * $core_margin_y}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_ux $die_uy]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_ux - $core_margin_x}] [expr {$die_uy - $core_margin_y}]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# Take the core as the rows snapped it
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Find the macros by wrapper and master
set macro_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $macro_masters [$master getName]] < 0} {
    continue
  }
  foreach wrapper [concat $north_row $south_row] {
    if {[regexp "^${wrapper}\[./\]" [$inst getName]]} {
      dict set macro_of $wrapper $inst
    }
  }
}
foreach wrapper [concat $north_row $south_row] {
  if {![dict exists $macro_of $wrapper]} {
    error "no macro found under $wrapper"
  }
}

# Move the traceback store east if the north row is too long
proc row_length {wrappers} {
  global macro_of macro_spacing dbu
  set length 0.0
  foreach wrapper $wrappers {
    set master [[dict get $macro_of $wrapper] getMaster]
    set length [expr {$length + [$master getWidth] / double($dbu) + $macro_spacing}]
  }
  return [expr {$length - $macro_spacing}]
}
set north_macros $north_row
set east_macros {}
if {[row_length $north_row] > $core_width} {
  set north_macros [lsearch -all -inline -not -exact $north_row $east_macro]
  set east_macros [list $east_macro]
  puts "North row is [row_length $north_row] um long: $east_macro moves to the east edge"
}

# Place the macro rows with their pins facing the middle
proc snap {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}
set x $core_lx
foreach wrapper $north_macros {
  set inst [dict get $macro_of $wrapper]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_uy - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set x [snap [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $macro_spacing}] $site_width]
}
set x $core_lx
foreach wrapper $south_row {
  set inst [dict get $macro_of $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MX -exact
  set x [snap [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $macro_spacing}] $site_width]
}
foreach wrapper $east_macros {
  set inst [dict get $macro_of $wrapper]
  set width [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set length [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set y [snap [expr {($core_ly + $core_uy - $length) / 2}] $row_height]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_ux - $width}] $y] -orientation R270 -exact
}
foreach wrapper [concat $north_row $south_row] {
  [dict get $macro_of $wrapper] setPlacementStatus FIRM
}

# Cut the rows under the macros
cut_rows -halo_width_x $macro_spacing -halo_width_y 0 -row_min_width [expr {2 * $macro_spacing}]

# Keep cells off the pin sides
proc add_blockage {lx ly ux uy} {
  global block dbu
  odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
}
foreach wrapper [concat $north_row $south_row] {
  set inst [dict get $macro_of $wrapper]
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  switch [$inst getOrient] {
    R0 { add_blockage $lx [expr {$ly - $macro_keepout}] $ux $ly }
    MX { add_blockage $lx $uy $ux [expr {$uy + $macro_keepout}] }
    R270 { add_blockage [expr {$lx - $macro_keepout}] $ly $lx $uy }
  }
}

# Find the central band between the capture strips
set capture_depth [expr {$capture_distance - $row_height}]
set band_ly $core_ly
set band_uy $core_uy
foreach wrapper $south_row {
  set band_ly [expr {max($band_ly, [[[dict get $macro_of $wrapper] getBBox] yMax] / double($dbu) + $capture_depth)}]
}
foreach wrapper $north_macros {
  set band_uy [expr {min($band_uy, [[[dict get $macro_of $wrapper] getBBox] yMin] / double($dbu) - $capture_depth)}]
}
set band_height [expr {$band_uy - $band_ly}]
puts [format "Central band y %.1f to %.1f um" $band_ly $band_uy]

# Work out the average cell density outside macros and keep-outs
set blocked_area $macro_area
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked_area [expr {$blocked_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set free_area [expr {$core_width * $core_height - $blocked_area}]
set average_density [expr {$cell_area / $free_area}]
puts [format "Average cell density %.3f over %.0f um2" $average_density $free_area]

# Assign the cells to units along the data flow
set wrappers [concat $north_row $south_row]
set unit_of [assign_units [concat $front_end_units $equalizer_units $deinterleaver_units $decoder_units $wrappers]]
puts "Cells assigned to units: [dict size $unit_of]"

# Size the unit regions from their areas
# The equalizer holds about four fifths of the cells, so it runs at a set margin over the
# average density and reaches east at least to the soft banks. The deinterleaver keeps a box
# between the soft banks, and the decoder units take all that lies east, beside the rows too.
proc make_region {name boxes insts} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
      [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
proc region_width {insts density} {
  global band_height site_width
  return [snap [expr {[instance_area $insts] / $density / $band_height}] $site_width]
}
set front_end [unit_members $unit_of $front_end_units]
set equalizer [unit_members $unit_of $equalizer_units]
set deinterleaver [unit_members $unit_of $deinterleaver_units]
set decoder [unit_members $unit_of $decoder_units]
set front_end_ux [expr {$core_lx + max($minimum_region_width, [region_width $front_end $average_density])}]
set equalizer_density [expr {$average_density + $equalizer_excess}]
set equalizer_ux [expr {$front_end_ux + [region_width $equalizer $equalizer_density]}]
set deinterleaver_width [expr {max($minimum_region_width, [region_width $deinterleaver $average_density])}]

# Put the deinterleaver at the east end of the soft banks, in the middle third of the band
set bank_lx $core_ux
set bank_ux $core_lx
foreach wrapper $soft_banks {
  set box [[dict get $macro_of $wrapper] getBBox]
  set bank_lx [expr {min($bank_lx, [$box xMin] / double($dbu))}]
  set bank_ux [expr {max($bank_ux, [$box xMax] / double($dbu))}]
}
puts [format "Soft banks span x %.1f to %.1f um" $bank_lx $bank_ux]
set deinterleaver_ly [snap [expr {$band_ly + $band_height / 3.0}] $row_height]
set deinterleaver_uy [snap [expr {$band_uy - $band_height / 3.0}] $row_height]
set deinterleaver_width [snap [expr {max($minimum_region_width, \
  [instance_area $deinterleaver] / $average_density / ($deinterleaver_uy - $deinterleaver_ly))}] $site_width]
set deinterleaver_ux [snap $bank_ux $site_width]
set deinterleaver_lx [expr {$deinterleaver_ux - $deinterleaver_width}]
set deinterleaver_boxes [list [list $deinterleaver_lx $deinterleaver_ly $deinterleaver_ux $deinterleaver_uy]]

# Wrap the equalizer round the deinterleaver when it needs the room
# Its east edge moves out by the area that the deinterleaver takes from it, and never
# stops short of the soft banks.
set taken [expr {$deinterleaver_width * ($deinterleaver_uy - $deinterleaver_ly) / $band_height}]
set equalizer_ux [snap [expr {max($equalizer_ux + $taken, $deinterleaver_ux)}] $site_width]
set equalizer_boxes [list \
  [list $front_end_ux $band_ly $deinterleaver_lx $band_uy] \
  [list $deinterleaver_lx $band_ly $equalizer_ux $deinterleaver_ly] \
  [list $deinterleaver_lx $deinterleaver_uy $equalizer_ux $band_uy]]
if {$equalizer_ux > $deinterleaver_ux} {
  lappend equalizer_boxes [list $deinterleaver_ux $deinterleaver_ly $equalizer_ux $deinterleaver_uy]
}

# Give the decoder the east end, beside the macro rows too
set decoder_boxes [list [list $equalizer_ux $band_ly $core_ux $band_uy]]
set south_end [expr {[[[dict get $macro_of [lindex $south_row end]] getBBox] xMax] / double($dbu) + $macro_spacing}]
set north_end [expr {[[[dict get $macro_of [lindex $north_macros end]] getBBox] xMax] / double($dbu) + $macro_spacing}]
if {$south_end < $core_ux - $macro_spacing} {
  lappend decoder_boxes [list [snap $south_end $site_width] $core_ly $core_ux $band_ly]
}
if {$north_end < $core_ux - $macro_spacing && [llength $east_macros] == 0} {
  lappend decoder_boxes [list [snap $north_end $site_width] $band_uy $core_ux $core_uy]
}

# Make the regions and hold each to the density rule
set plan [list \
  front_end [list [list $core_lx $band_ly $front_end_ux $band_uy]] $front_end \
  equalizer $equalizer_boxes $equalizer \
  deinterleaver $deinterleaver_boxes $deinterleaver \
  decoder $decoder_boxes $decoder]
set crowded {}
foreach {name boxes insts} $plan {
  make_region $name $boxes $insts
  set area 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
  }
  set density [expr {[instance_area $insts] / $area}]
  set excess [expr {$density - $average_density}]
  puts [format "Region %s: x %.1f to %.1f um, %d cells, density %.1f%% (%+.1f points)" $name \
    [lindex $boxes 0 0] [lindex $boxes 0 2] [llength $insts] [expr {100 * $density}] [expr {100 * $excess}]]
  if {$excess > $region_excess_limit} {
    lappend crowded $name
  }
}
if {[llength $crowded] > 0} {
  error "regions over the density rule: $crowded"
}

# Place every port by the pin plan
source [file join [file dirname [info script]] pin_plan.tcl]

# Keep each wrapper's cells in front of its macro's pins
foreach wrapper $wrappers {
  set inst [dict get $macro_of $wrapper]
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  set cells [unit_members $unit_of [list $wrapper]]
  switch [$inst getOrient] {
    R0 { make_region capture_$wrapper [list [list $lx [expr {$ly - $capture_depth}] $ux [expr {$ly - $macro_keepout}]]] $cells }
    MX { make_region capture_$wrapper [list [list $lx [expr {$uy + $macro_keepout}] $ux [expr {$uy + $capture_depth}]]] $cells }
    R270 { make_region capture_$wrapper [list [list [expr {$lx - $capture_depth}] $ly [expr {$lx - $macro_keepout}] $uy]] $cells }
  }
  puts [format "Region capture_%s: %d cells, %.0f um2" $wrapper [llength $cells] [instance_area $cells]]
}

# Save the floorplan
write_db $flow_dir/floorplan.odb
puts "Floorplan saved"
