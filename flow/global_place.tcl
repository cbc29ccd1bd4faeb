# Global placement of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# Read the grid and the constraints
read_libraries
read_db $flow_dir/pdn.odb
read_sdc $sdc_file
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Set each read-data register in front of the macro pin it samples
# The registers are placed row by row just past the keep-out and held fixed through global
# placement, so that the rest of each wrapper settles around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepout [expr {round($macro_keepout * $dbu)}]
set taken [dict create]
set captures [capture_registers]
foreach pair [lsort -command {apply {{a b} {
    expr {[[[lindex $a 1] getBBox] xCenter] - [[[lindex $b 1] getBBox] xCenter]}
  }}} $captures] {
  lassign $pair register pin
  set macro [$pin getInst]
  set box [$macro getBBox]
  set width [[$register getMaster] getWidth]
  set pin_box [$pin getBBox]
  $register setOrient R0
  $register setLocation 0 0
  set offset [[[$register findITerm D] getBBox] xCenter]
  set x [expr {$site_width * (([$pin_box xCenter] - $offset + $site_width / 2) / $site_width)}]

  # Try four rows and shifts along them, and take the free spot nearest the pin
  # The strip ends with the macro, so a register beside the last pin shifts inward.
  set x_least [expr {$site_width * (([$box xMin] + $site_width - 1) / $site_width)}]
  set x_most [expr {$site_width * (([$box xMax] - $width) / $site_width)}]
  set ideal_x $x
  set core_ly [[$block getCoreArea] yMin]
  set best {}
  for {set row 0} {$row < 4} {incr row} {
    foreach shift {0 -1 1 -2 2 -3 3} {
      switch [$macro getOrient] {
        MX {
          set cx [expr {min($x_most, max($x_least, $ideal_x + $shift * $width))}]
          set cy [expr {$core_ly + $row_height * (([$box yMax] + $keepout - $core_ly + $row_height - 1) / $row_height + $row)}]
        }
        R270 {
          set cx [expr {$site_width * (([$box xMin] - $keepout) / $site_width) - ($row + 1) * $width}]
          set cy [expr {$core_ly + $row_height * (([$pin_box yCenter] - $core_ly) / $row_height + $shift)}]
        }
        default {
          set cx [expr {min($x_most, max($x_least, $ideal_x + $shift * $width))}]
          set cy [expr {$core_ly + $row_height * (([$box yMin] - $keepout - $core_ly) / $row_height - 1 - $row)}]
        }
      }
      set free 1
      foreach span [expr {[dict exists $taken $cy] ? [dict get $taken $cy] : {}}] {
        if {$cx < [lindex $span 1] && [lindex $span 0] < $cx + $width} {
          set free 0
        }
      }
      # Mirror the register where that brings its D pin nearer the macro pin
      foreach flip {0 1} {
        set pin_x [expr {$flip ? $cx + $width - $offset : $cx + $offset}]
        set cost [expr {abs($pin_x - [$pin_box xCenter]) + $row * $row_height}]
        if {$free && ([llength $best] == 0 || $cost < [lindex $best 0])} {
          set best [list $cost $cx $cy $flip]
        }
      }
    }
  }
  if {[llength $best] == 0} {
    error "no free spot for [$register getName] before its pin"
  }
  lassign $best cost x y flip
  dict lappend taken $y [list $x [expr {$x + $width}]]
  set odd_row [expr {($y - $core_ly) / $row_height % 2}]
  $register setOrient [lindex {R0 MX MY R180} [expr {$odd_row + 2 * $flip}]]
  $register setLocation $x $y
  $register setPlacementStatus FIRM
}
puts "Capture registers set before their pins: [llength $captures]"

# Place globally
global_placement -timing_driven -density $place_density
puts "Global placement done"

# Stitch the scan chains by location
source [file join [file dirname [info script]] stitch.tcl]

# Save the global placement
write_db $flow_dir/global.odb
puts "Global placement saved"
