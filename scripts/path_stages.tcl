# Stages of one timing path of pchd at the slow corner, with a sign-off run's parasitics
#
# PATH_NETLIST, PATH_SPEF, PATH_FROM and PATH_TO name the routed netlist, its slow parasitics
# and the path's start and end pins. The report gives every stage with its fanout,
# capacitance, slew and delay, as the functional mode's constraints time it.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set netlist [setting PATH_NETLIST build/flow/final.v]
set parasitics [setting PATH_SPEF ""]
set from [setting PATH_FROM ""]
set to [setting PATH_TO ""]
set constraints [setting PATH_SDC constraints/pchd_func.sdc]
set corner slow_1p08V_125C
set kit_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set liberty [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib]
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  lappend liberty $kit_dir/sg13g2_sram/lib/${master}_${corner}.lib
}
if {$parasitics eq "" || $from eq "" || $to eq ""} {
  fail "give PATH_SPEF, PATH_FROM and PATH_TO"
}
foreach file [concat $liberty [list $netlist $parasitics $constraints]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

foreach file $liberty {
  read_liberty $file
}
read_verilog $netlist
link_design pchd
set ::clock_tree_built 1
read_sdc $constraints
read_spef $parasitics

foreach pin [list $from $to] {
  if {[llength [get_pins -quiet $pin]] != 1} {
    fail "no single pin $pin in $netlist"
  }
}
set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max]
if {[llength $paths] == 0} {
  fail "no timed path from $from to $to"
}
report_checks -from [get_pins $from] -to [get_pins $to] -path_delay max \
  -fields {fanout capacitance slew} -digits 3
