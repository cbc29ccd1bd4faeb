# Standard-cell power of pchd from recorded activity

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(POWER_CORNER)

# Read the views and the design
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_${corner}.lib
}
read_verilog $::env(POWER_NETLIST)
link_design pchd
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# Annotate the activity of each run and report its power
foreach run {idle workload} {
  read_saif -scope pchd_power_top/bench/dut $::env(POWER_DIR)/$run.saif
  puts "Activity of the $run run"
  report_activity_annotation
  report_power -digits 4
}
