# Synthesis of pchd

# Read the run settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set sova_depth [setting SOVA_DEPTH 19]
if {[llength $argv] > 0} {
  set sova_depth [lindex $argv 0]
}
set out_dir [setting SYNTH_OUT build/synth]
set sdc_file [setting SYNTH_SDC constraints/pchd_func.sdc]
set rtl_files [setting SYNTH_RTL [lsort [glob rtl/*.sv]]]
set kit_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
file mkdir $out_dir
puts "synth: pchd at SOVA_DEPTH $sova_depth into $out_dir"

# Read the slow corner, macros last
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# Bar cells that the layout flow must not receive
# The kit marks sg13g2_slgcp_1 dont_use itself, and naming it as the clock gate below frees it.
set_dont_use {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
}

# Read the layers and cell outlines
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef

set_thread_count [setting SYNTH_THREADS 8]

# Read the RTL
read_rtl -top pchd -parameter SOVA_DEPTH=$sova_depth $rtl_files
set_reset_inputs {core_rst_n fe_rst_n}

# Keep every register under its RTL name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate register groups with the test-enabled cell
# The configuration registers stay behind their one unit gate, so that new threshold registers can join its leaves.
set_clock_gating -cells sg13g2_slgcp_1 -except {u_cfg.*}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Time the reset and test ports a core period early
# The layout constraints bound the reset ports by a maximum delay, which makes synthesis take every register behind
# the reset synchronizers' test bypass as cleared at any time and refuse its enable as a clock gate. The gate's latch
# holds its enable while the clock is high, so a reset that clears an enable cannot cut a clock pulse short. The
# period of slack keeps these ports off the critical paths of both clocks.
unset_path_exceptions -from [get_ports {core_rst_n fe_rst_n}]
set_input_delay -7.299 -clock clk_core [get_ports {core_rst_n fe_rst_n test_mode}]

# Build the netlist with the stages for equivalence
set build_options [list -effort [setting SYNTH_EFFORT medium]]
set build_period [setting SYNTH_PERIOD ""]
if {$build_period ne ""} {
  lappend build_options -period $build_period
}
synthesize {*}$build_options -stages $out_dir/hints
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

# Write the netlist
set netlist $out_dir/pchd.v
write_netlist $netlist

# Connect the test input of every inferred clock gate to scan_en
# Synthesis ties the inferred gates' SCE pins low, and scan shift needs them open.
set channel [open $netlist r]
set text [read $channel]
close $channel
set gate_pattern {(sg13g2_slgcp_1 [^;]*?\.SCE\()([^)]*)(\))}
set tie_nets {}
foreach {match head net tail} [regexp -all -inline $gate_pattern $text] {
  if {$net ne "scan_en"} {
    lappend tie_nets [string trim $net]
  }
}
regsub -all $gate_pattern $text {\1scan_en\3} text
foreach net [lsort -unique $tie_nets] {
  set quoted [string map {\\ \\\\ . \\. $ \\$ [ \\[ ] \\]} $net]
  if {[llength [regexp -all -inline "\\(\\s*$quoted\\s*\\)" $text]] == 1} {
    regsub "\n\\s*sg13g2_tie\\w+ \[^;\]*?\\(\\s*$quoted\\s*\\)\\s*\\);" $text "" text
    regsub "\n\\s*wire $quoted\\s*;" $text "" text
  }
}
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "synth: [llength $tie_nets] inferred clock gates now have SCE on scan_en"

# Count cells, setting buffering and ties aside
# An inverter whose readers are all inverters forms a buffer with them.
set total 0
set buffering 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_buffer] || [string match sg13g2_tie* $ref]} {
    incr buffering
    continue
  }
  if {[get_property $cell is_inverter]} {
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set readers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]]
    if {[llength $readers] == 0} {
      continue
    }
    set all_inverters 1
    foreach reader $readers {
      if {![get_property $reader is_inverter]} {
        set all_inverters 0
        break
      }
    }
    if {$all_inverters} {
      incr buffering
    }
  }
}
set logic [expr {$total - $buffering - $macros}]

# Write the report
set report $out_dir/report.txt
set channel [open $report w]
puts $channel "SOVA_DEPTH $sova_depth"
puts $channel "cells $total"
puts $channel "macros $macros"
puts $channel "buffering_and_ties $buffering"
puts $channel "logic_cells $logic"
puts $channel "area_um2 [format %.1f $area]"
puts $channel "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $channel "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $channel
report_results >> $report
report_cell_usage >> $report

# Report the worst endpoint of each unit
foreach unit {u_fe_if u_pkt_rd u_cfg u_chan_est u_bmu u_sova u_deint u_vit u_tb_fire u_result u_seq} {
  report_checks -to [get_cells $unit.*] -format end >> $report
}
report_checks -path_count 3 >> $report
puts "synth: cells $total, logic cells $logic, worst slack [format %.3f [worst_slack -max]] ns"
