// Paging-channel equalizer and decoder
module pchd #(
  parameter int SOVA_DEPTH = 19
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_fe,
  input  logic        fe_rst_n,
  input  logic [33:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_ready,
  output logic [31:0] blk_data,
  output logic        blk_valid,
  input  logic        blk_ready,
  output logic [3:0]  rf_ctrl,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic         clk_trunk;
  logic         trunk_en;
  logic         rst_n;
  logic         fe_rst_core_n;
  logic         fe_running;
  logic         fe_clear;
  logic         queue_ready;
  logic         fe_rst_request_n;
  logic         fe_rst_sync_n;

  // Packet queue
  logic [1:0]   buf_full;
  logic [1:0]   buf_free;
  logic [1:0]   buf_wr_en;
  logic [7:0]   buf_wr_addr;
  logic [31:0]  buf_wr_data;
  logic         bbuf0_rd_en;
  logic [7:0]   bbuf0_rd_addr;
  logic [31:0]  bbuf0_rd_data;
  logic         bbuf1_rd_en;
  logic [7:0]   bbuf1_rd_addr;
  logic [31:0]  bbuf1_rd_data;

  // Packet reader to sequencer and configuration
  logic         offer_valid;
  logic [1:0]   offer_pos;
  logic [7:0]   offer_tag;
  logic         offer_drop;
  logic         cfg_wr_en;
  logic [7:0]   cfg_wr_addr;
  logic [15:0]  cfg_wr_data;
  logic         cfg_early;
  logic [2:0]   cfg_tsc;

  // Equalizer
  logic         eq_start;
  logic [1:0]   eq_pos;
  logic         eq_half;
  logic         eq_rd_en;
  logic [7:0]   eq_rd_addr;
  logic [31:0]  eq_rd_data;
  logic         eq_buf_done;
  logic [7:0]   eq_peak;
  logic         sym_valid;
  logic         sym_last;
  logic [7:0]   sym_i;
  logic [7:0]   sym_q;
  logic [175:0] ref_i;
  logic [175:0] ref_q;
  logic         bm_valid;
  logic         bm_last;
  logic [255:0] bm;
  logic         soft_valid;
  logic [6:0]   soft_addr;
  logic [7:0]   soft_value;
  logic         eq_done;

  // Decoder
  logic         rd_start;
  logic [3:0]   rd_mask;
  logic         rd_half;
  logic         pair_valid;
  logic         pair_last;
  logic [7:0]   pair_s0;
  logic [7:0]   pair_s1;
  logic [3:0]   bank_en;
  logic [3:0]   bank_wr;
  logic [31:0]  bank_addr;
  logic [63:0]  bank_wr_data;
  logic [63:0]  bank_rd_data;
  logic         dec_wr_en;
  logic [7:0]   dec_wr_addr;
  logic [15:0]  dec_wr_data;
  logic         fwd_done;
  logic [15:0]  metric;
  logic         tb_start;
  logic         tbmem_en;
  logic         tbmem_wr;
  logic [7:0]   tbmem_addr;
  logic [15:0]  tbmem_wr_data;
  logic [15:0]  tbmem_rd_data;
  logic         bit_valid;
  logic         bit_value;
  logic         tb_done;
  logic         tb_pass;

  // Clock requests
  logic         pkt_rd_req;
  logic         cfg_req;
  logic         chan_est_req;
  logic         bmu_req;
  logic         sova_req;
  logic         deint_req;
  logic         vit_req;
  logic         tb_fire_req;
  logic         result_req;
  logic         seq_req;
  logic [3:0]   sbank_req;
  logic         tbmem_req;
  logic [1:0]   bbuf_req;

  // Result
  logic         res_sending;
  logic         rec_load;
  logic         rec_send;
  logic         rec_release;
  logic [31:0]  rec_status;
  logic [31:0]  rec_peaks;
  logic [1:0]   rec_pos;
  logic         stop_set;
  logic         stop_clear;

  // Synchronize the core reset
  pchd_rst_sync u_core_rst (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Gate the trunk above the unit gates
  // The enable is the OR of every request below the gate, and the core reset opens it, so that
  // a handshake or a pulse that ends while the units are idle still gets its clock edges.
  // The reset synchronizers, the front-end run synchronizer and the packet reader's full
  // synchronizers stay on clk_core.
  assign trunk_en = ~rst_n | pkt_rd_req | cfg_req | chan_est_req | bmu_req | sova_req | deint_req |
                    vit_req | tb_fire_req | result_req | seq_req | (|sbank_req) | tbmem_req | (|bbuf_req);

  pchd_icg u_trunk_icg (
    .clk     (clk_core),
    .en      (trunk_en),
    .scan_en (scan_en),
    .gclk    (clk_trunk)
  );

  // Bring the front-end reset into the core as a level
  pchd_rst_sync u_fe_rst_core (
    .clk       (clk_core),
    .rst_n     (fe_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_core_n)
  );

  pchd_sync2 u_fe_run_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (fe_rst_core_n),
    .q     (fe_running)
  );

  assign fe_clear = ~fe_running;

  // Hold the front end in reset through a core reset and the core's queue clear
  assign fe_rst_request_n = fe_rst_n & (test_mode | (core_rst_n & queue_ready));

  pchd_rst_sync u_fe_rst (
    .clk       (clk_fe),
    .rst_n     (fe_rst_request_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_sync_n)
  );

  // Front end and burst buffers
  pchd_fe_if u_fe_if (
    .clk         (clk_fe),
    .rst_n       (fe_rst_sync_n),
    .scan_en     (scan_en),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .buf_full    (buf_full),
    .buf_free    (buf_free),
    .buf_wr_en   (buf_wr_en),
    .buf_wr_addr (buf_wr_addr),
    .buf_wr_data (buf_wr_data)
  );

  pchd_sram_2p u_bbuf0 (
    .wr_clk   (clk_fe),
    .wr_en    (buf_wr_en[0]),
    .wr_addr  (buf_wr_addr),
    .wr_data  (buf_wr_data),
    .rd_clk   (clk_trunk),
    .rd_rst_n (rst_n),
    .rd_en    (bbuf0_rd_en),
    .rd_addr  (bbuf0_rd_addr),
    .rd_data  (bbuf0_rd_data),
    .rd_clk_req (bbuf_req[0])
  );

  pchd_sram_2p u_bbuf1 (
    .wr_clk   (clk_fe),
    .wr_en    (buf_wr_en[1]),
    .wr_addr  (buf_wr_addr),
    .wr_data  (buf_wr_data),
    .rd_clk   (clk_trunk),
    .rd_rst_n (rst_n),
    .rd_en    (bbuf1_rd_en),
    .rd_addr  (bbuf1_rd_addr),
    .rd_data  (bbuf1_rd_data),
    .rd_clk_req (bbuf_req[1])
  );

  // Packet reader and configuration
  pchd_pkt_rd u_pkt_rd (
    .clk           (clk_trunk),
    .sync_clk      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clk_req       (pkt_rd_req),
    .fe_clear      (fe_clear),
    .queue_ready   (queue_ready),
    .buf_full      (buf_full),
    .buf_free      (buf_free),
    .bbuf0_rd_en   (bbuf0_rd_en),
    .bbuf0_rd_addr (bbuf0_rd_addr),
    .bbuf0_rd_data (bbuf0_rd_data),
    .bbuf1_rd_en   (bbuf1_rd_en),
    .bbuf1_rd_addr (bbuf1_rd_addr),
    .bbuf1_rd_data (bbuf1_rd_data),
    .eq_rd_en      (eq_rd_en),
    .eq_rd_addr    (eq_rd_addr),
    .eq_rd_data    (eq_rd_data),
    .eq_buf_done   (eq_buf_done),
    .offer_valid   (offer_valid),
    .offer_pos     (offer_pos),
    .offer_tag     (offer_tag),
    .offer_drop    (offer_drop),
    .eq_start      (eq_start),
    .cfg_wr_en     (cfg_wr_en),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data)
  );

  // The thresholds have no reader until the false-page and erasure changes
  pchd_cfg u_cfg (
    .clk       (clk_trunk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clk_req   (cfg_req),
    .wr_en     (cfg_wr_en),
    .wr_addr   (cfg_wr_addr),
    .wr_data   (cfg_wr_data),
    .early     (cfg_early),
    .tsc       (cfg_tsc),
    .page_thr  (),
    .erase_thr ()
  );

  // Equalizer
  pchd_chan_est u_chan_est (
    .clk         (clk_trunk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clk_req     (chan_est_req),
    .start       (eq_start),
    .abort       (fe_clear),
    .tsc         (cfg_tsc),
    .buf_rd_en   (eq_rd_en),
    .buf_rd_addr (eq_rd_addr),
    .buf_rd_data (eq_rd_data),
    .buf_done    (eq_buf_done),
    .peak        (eq_peak),
    .sym_valid   (sym_valid),
    .sym_last    (sym_last),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .ref_i       (ref_i),
    .ref_q       (ref_q)
  );

  pchd_bmu u_bmu (
    .clk       (clk_trunk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clk_req   (bmu_req),
    .abort     (fe_clear),
    .sym_valid (sym_valid),
    .sym_last  (sym_last),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .ref_i     (ref_i),
    .ref_q     (ref_q),
    .bm_valid  (bm_valid),
    .bm_last   (bm_last),
    .bm        (bm)
  );

  pchd_sova #(
    .DEPTH (SOVA_DEPTH)
  ) u_sova (
    .clk        (clk_trunk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clk_req    (sova_req),
    .abort      (fe_clear),
    .bm_valid   (bm_valid),
    .bm_last    (bm_last),
    .bm         (bm),
    .soft_valid (soft_valid),
    .soft_addr  (soft_addr),
    .soft_value (soft_value),
    .done       (eq_done)
  );

  // Deinterleaver and soft-value banks
  pchd_deint u_deint (
    .clk          (clk_trunk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clk_req      (deint_req),
    .wr_pos       (eq_pos),
    .wr_half      (eq_half),
    .soft_valid   (soft_valid),
    .soft_addr    (soft_addr),
    .soft_value   (soft_value),
    .rd_start     (rd_start),
    .rd_mask      (rd_mask),
    .rd_half      (rd_half),
    .rd_busy      (),
    .pair_valid   (pair_valid),
    .pair_last    (pair_last),
    .pair_s0      (pair_s0),
    .pair_s1      (pair_s1),
    .bank_en      (bank_en),
    .bank_wr      (bank_wr),
    .bank_addr    (bank_addr),
    .bank_wr_data (bank_wr_data),
    .bank_rd_data (bank_rd_data)
  );

  pchd_sram_1p u_sbank0 (
    .clk     (clk_trunk),
    .rst_n   (rst_n),
    .en      (bank_en[0]),
    .wr      (bank_wr[0]),
    .addr    (bank_addr[7:0]),
    .wr_data (bank_wr_data[15:0]),
    .rd_data (bank_rd_data[15:0]),
    .clk_req (sbank_req[0])
  );

  pchd_sram_1p u_sbank1 (
    .clk     (clk_trunk),
    .rst_n   (rst_n),
    .en      (bank_en[1]),
    .wr      (bank_wr[1]),
    .addr    (bank_addr[15:8]),
    .wr_data (bank_wr_data[31:16]),
    .rd_data (bank_rd_data[31:16]),
    .clk_req (sbank_req[1])
  );

  pchd_sram_1p u_sbank2 (
    .clk     (clk_trunk),
    .rst_n   (rst_n),
    .en      (bank_en[2]),
    .wr      (bank_wr[2]),
    .addr    (bank_addr[23:16]),
    .wr_data (bank_wr_data[47:32]),
    .rd_data (bank_rd_data[47:32]),
    .clk_req (sbank_req[2])
  );

  pchd_sram_1p u_sbank3 (
    .clk     (clk_trunk),
    .rst_n   (rst_n),
    .en      (bank_en[3]),
    .wr      (bank_wr[3]),
    .addr    (bank_addr[31:24]),
    .wr_data (bank_wr_data[63:48]),
    .rd_data (bank_rd_data[63:48]),
    .clk_req (sbank_req[3])
  );

  // Decoder, traceback store and Fire check
  pchd_vit u_vit (
    .clk         (clk_trunk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clk_req     (vit_req),
    .pair_valid  (pair_valid),
    .pair_last   (pair_last),
    .pair_s0     (pair_s0),
    .pair_s1     (pair_s1),
    .dec_wr_en   (dec_wr_en),
    .dec_wr_addr (dec_wr_addr),
    .dec_wr_data (dec_wr_data),
    .fwd_done    (fwd_done),
    .metric      (metric)
  );

  pchd_tb_fire u_tb_fire (
    .clk           (clk_trunk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clk_req       (tb_fire_req),
    .dec_wr_en     (dec_wr_en),
    .dec_wr_addr   (dec_wr_addr),
    .dec_wr_data   (dec_wr_data),
    .tb_start      (tb_start),
    .tbmem_en      (tbmem_en),
    .tbmem_wr      (tbmem_wr),
    .tbmem_addr    (tbmem_addr),
    .tbmem_wr_data (tbmem_wr_data),
    .tbmem_rd_data (tbmem_rd_data),
    .bit_valid     (bit_valid),
    .bit_index     (),
    .bit_value     (bit_value),
    .done          (tb_done),
    .pass          (tb_pass)
  );

  pchd_sram_1p u_tbmem (
    .clk     (clk_trunk),
    .rst_n   (rst_n),
    .en      (tbmem_en),
    .wr      (tbmem_wr),
    .addr    (tbmem_addr),
    .wr_data (tbmem_wr_data),
    .rd_data (tbmem_rd_data),
    .clk_req (tbmem_req)
  );

  // Result record and sequencer
  pchd_result u_result (
    .clk         (clk_trunk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clk_req     (result_req),
    .rec_load    (rec_load),
    .rec_send    (rec_send),
    .rec_release (rec_release),
    .rec_status  (rec_status),
    .rec_peaks   (rec_peaks),
    .rec_pos     (rec_pos),
    .stop_set    (stop_set),
    .stop_clear  (stop_clear),
    .metric      (metric),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .sending     (res_sending),
    .blk_data    (blk_data),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .rf_ctrl     (rf_ctrl)
  );

  pchd_seq u_seq (
    .clk         (clk_trunk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clk_req     (seq_req),
    .fe_clear    (fe_clear),
    .offer_valid (offer_valid),
    .offer_pos   (offer_pos),
    .offer_tag   (offer_tag),
    .offer_drop  (offer_drop),
    .cfg_early   (cfg_early),
    .eq_start    (eq_start),
    .eq_pos      (eq_pos),
    .eq_half     (eq_half),
    .eq_done     (eq_done),
    .eq_peak     (eq_peak),
    .rd_start    (rd_start),
    .rd_mask     (rd_mask),
    .rd_half     (rd_half),
    .fwd_done    (fwd_done),
    .tb_start    (tb_start),
    .tb_done     (tb_done),
    .tb_pass     (tb_pass),
    .res_sending (res_sending),
    .rec_load    (rec_load),
    .rec_send    (rec_send),
    .rec_release (rec_release),
    .rec_status  (rec_status),
    .rec_peaks   (rec_peaks),
    .rec_pos     (rec_pos),
    .stop_set    (stop_set),
    .stop_clear  (stop_clear)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
