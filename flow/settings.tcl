# Layout settings of pchd

# Design and run
set design pchd
set thread_count 4
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set shift_sdc_file [file join [file dirname $sdc_file] pchd_shift.sdc]
set flow_dir $::env(FLOW_DIR)

# Kit views
# The layout takes the flow platform's technology and cell LEFs, which the sign-off
# command reads too. The kit's own technology LEF names its TopMetal1 via rule
# differently, and a DEF written with it does not read back against the platform.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set slow_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set fast_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set rc_file $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules
set site CoreSite
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set core_utilization 0.46
# Core of the outline frozen at RTL freeze, sized from that netlist at the starting utilization
set frozen_core {1655.52 1103.76}
set utilization_tolerance 0.02
set width_over_height 1.5
set core_margin_x 10.08
set core_margin_y 11.34
set macro_spacing 10
set macro_keepout 30
set north_row {u_bbuf0 u_sbank0 u_sbank1 u_tbmem}
set south_row {u_bbuf1 u_sbank2 u_sbank3}
set east_macro u_tbmem
set capture_distance 50
# Least lead of a macro's clock over its capture registers' at the tree step
set macro_clock_lead 0.03
set capture_register_pattern {rd_data}

# Pins
# The plan in flow/pin_plan.tcl puts a pin on every fourth Metal3 track and leaves two free
# slots between groups, as the floorplan document derives.
set pin_layer Metal3
set pin_pitch 1.68
set pin_group_gap 5.04
set pin_length 0.72
set pin_width 0.2
set west_pins {smp_data* smp_valid smp_ready clk_fe fe_rst_n scan_in[7] scan_out[7]}
set east_pins {blk_data* blk_valid blk_ready rf_ctrl* clk_core core_rst_n scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

# Regions
set front_end_units {u_fe_if u_pkt_rd u_cfg}
set equalizer_units {u_chan_est u_bmu u_sova}
set deinterleaver_units {u_deint}
set decoder_units {u_vit u_tb_fire u_result u_seq}
set soft_banks {u_sbank0 u_sbank1 u_sbank2 u_sbank3}
set equalizer_excess 0.06
set minimum_region_width 40.0
set region_excess_limit 0.10

# Routing layers
set signal_layer_bottom Metal2
set signal_layer_top Metal5
set supply_pin_layer TopMetal1
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set mode_ports {scan_en test_mode}
set core_chains {0 1 2 3 4 5 6}
set fe_chain 7
set core_clock_port clk_core
set fe_clock_port clk_fe
set sync_first_stage_regexp {[./]meta([$_\[]|$)}

# Power grid
set rail_width 0.44
set strap_width 3.6
set strap_pitch 50.4
set strap_offset 12.6
set macro_strap_width 4.0
set macro_strap_pitch 24.0
set macro_strap_offset 6.0

# Placement
set place_density 0.55
set ocv_derate 0.05
set setup_margin 0.0
set repair_max_fanout 24
set repair_max_slew 0.6

# Spare cells
# The islands are derived in the floorplan document. The denser grid follows the placed registers
# of the units that control changes land in.
set spare_island {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_2 2
  mux2 sg13g2_mux2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  xor2 sg13g2_xor2_1 1
  buf sg13g2_buf_2 2
  dff sg13g2_sdfrbpq_1 2
}
set spare_pitch 240
set spare_dense_pitch 140
set spare_dense_units {u_cfg u_seq u_result}
set spare_island_width 48
set spare_island_rows 2
set spare_macro_clearance 10
set spare_reset_unit u_result
set spare_reach 150

# Clock tree
# The cluster size keeps every leaf within Liberty's fan-out limit of 8. The tree is built from
# buffers of size 4 and up with no set buffer distance: a distance of 200 um, or the weaker
# buffers, stretched the insertion delay past 2.7 ns.
set clock_cluster_size 8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_skew 0.3
set clock_ndr none
set hold_margin 0.1
set max_insertion_delay 2.7
set max_clock_skew 0.6
# Each gate keeps its own reserve of free sink slots on leaves that clock registers. The
# threshold registers of both ECOs (16 and 8 flops) load on configuration writes and join the
# configuration gate's leaves, the sequencer takes ECO 1's and ECO 2's control flops, the result
# unit takes changes to the status word, and each burst buffer's capture gate takes ECO 1's
# rd_data[7:4].
set eco_unit_slots {u_cfg 24 u_seq 3 u_result 4 u_bbuf0 4 u_bbuf1 4}
set design_max_fanout 8
# ECO logic is sized up to this setup slack on its routed wires, which sign-off reads about
# 0.13 ns lower than the router's extraction.
set eco_setup_margin 0.3
# New loads on a block net with less setup slack than this go behind a buffer of their own.
set eco_isolate_margin 0.2
# New logic on a block net with less setup slack than this before the ECO goes behind a buffer
# beside the net's driver. New loads filled a net of 1.76 ns slack to the fanout limit and took
# 1.4 ns of it.
set eco_load_margin 1.8
# Free scan enable loads kept near the gates that the ECOs' new registers join (ECO 1 adds 16
# under u_cfg and 8 capture bits, ECO 2 adds 8 under u_cfg and 3 under u_seq).
set scan_enable_reserve {u_cfg 28 u_seq 6 u_bbuf0 6 u_bbuf1 6}
set scan_enable_reach 150
set design_max_wire_length 500

# Routing
# Detailed routing starts only with setup within the limit at global route.
set route_setup_limit -0.05
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Reports
set worst_path_count 10
set wire_cause_length 400.0
set fanout_cause_count 16
set picture_width 480
