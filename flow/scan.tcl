# Scan flop swap of pchd

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# Read the floorplan
read_libraries
read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Swap every flop for its scan twin
# The masters differ in pins, so each flop is made anew under its own name and its nets and
# region are moved over; swapMaster refuses masters of another pin count.
set swap_map [dict create {*}$scan_swap]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $swap_map $master_name]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $swap_map $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $enable_net
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "Scan swap: $swapped flops"

# Save the scan netlist
write_db $flow_dir/scan.odb
puts "Scan swap saved"
