# Timing corner of a view session

set corner $::env(VIEW_CORNER)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  error "VIEW_CORNER is $corner, but must be one of [dict keys $cell_corners]"
}
set corner_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
foreach master $macro_masters {
  lappend corner_libs $kit_dir/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
}
set corner_spef $flow_dir/pchd_$corner.spef
