// Top-level smoke bench
`timescale 1ns/1ps
module top_smoke_tb;

  localparam real CORE_HALF = 3.6495;
  localparam real FE_HALF   = 19.2305;
  localparam int  MAX_WORDS = 8192;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fe_rst_n = 1'b1;
  logic [33:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [31:0] blk_data;
  logic        blk_valid;
  logic        blk_ready = 1'b1;
  logic [3:0]  rf_ctrl;
  logic [7:0]  scan_out;

  int errors = 0;
  int checks = 0;
  bit stall = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FE_HALF) clk_fe = ~clk_fe;

  pchd u_dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .clk_fe     (clk_fe),
    .fe_rst_n   (fe_rst_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .blk_data   (blk_data),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .rf_ctrl    (rf_ctrl),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Check one condition and count it
  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("top_smoke: FAIL %s at %0t", what, $time);
    end
  endtask

  // Collect records and attempts at the east port
  logic [31:0] rec_words [$];
  logic [15:0] attempts [$];
  logic        stop_before = 1'b0;
  int          max_equalize = 0;
  int          max_decode = 0;

  always @(posedge clk_core) begin
    if (blk_valid && blk_ready) begin
      rec_words.push_back(blk_data);
      if (rec_words.size() % 9 == 1) begin
        check(blk_data[23:20] == 4'd0 || (blk_data[17:10] > 0 && blk_data[17:10] < 250),
              $sformatf("equalization count %0d in range", blk_data[17:10]));
        check(blk_data[9:0] > 0 && blk_data[9:0] < 800,
              $sformatf("attempt count %0d in range", blk_data[9:0]));
        if (blk_data[17:10] > max_equalize) max_equalize = blk_data[17:10];
        if (blk_data[9:0] > max_decode) max_decode = blk_data[9:0];
      end
    end
    if (rf_ctrl[1]) begin
      attempts.push_back({u_dut.u_result.status[31:20], rf_ctrl[3:2], rf_ctrl[0] & ~stop_before,
                          u_dut.u_result.status[19]});
    end
    stop_before <= rf_ctrl[0];
  end

  // Count handovers, configuration writes and held words
  int handovers = 0;
  int held_words = 0;
  int offers = 0;
  int cfg_writes = 0;
  logic [1:0] full_before = '0;
  logic       offer_before = 1'b0;

  always @(posedge clk_fe) begin
    if (u_dut.u_fe_if.buf_full != full_before) handovers++;
    if (smp_valid && !smp_ready && fe_rst_n && core_rst_n) held_words++;
    full_before <= u_dut.u_fe_if.buf_full;
  end

  always @(posedge clk_core) begin
    if (u_dut.u_pkt_rd.offer_valid && !offer_before) offers++;
    if (u_dut.cfg_wr_en) cfg_writes++;
    offer_before <= u_dut.u_pkt_rd.offer_valid;
  end

  // Never write a buffer that the core owns
  always @(posedge clk_fe) begin
    for (int b = 0; b < 2; b++) begin
      if (u_dut.u_fe_if.buf_wr_en[b] && core_rst_n && fe_rst_n) begin
        check((u_dut.u_pkt_rd.full_seen[b] == u_dut.u_pkt_rd.buf_free[b]) &&
              !(u_dut.u_pkt_rd.eq_held && u_dut.u_pkt_rd.eq_buf == b[0]),
              $sformatf("write into buffer %0d owned by the core", b));
      end
    end
  end

  // Offer one word and wait until it is taken
  task automatic send(input logic [33:0] word, input int gap = 0);
    repeat (gap) @(posedge clk_fe);
    #1;
    smp_data  = word;
    smp_valid = 1'b1;
    forever begin
      @(negedge clk_fe);
      if (smp_ready) break;
    end
    @(posedge clk_fe);
    #1;
    smp_valid = 1'b0;
  endtask

  function automatic logic [33:0] cfg_header(input int count, input bit last = 0);
    return {1'b1, last, 4'd2, 24'd0, 4'(count)};
  endfunction

  function automatic logic [33:0] cfg_write(input int addr, input int value, input bit last);
    return {1'b0, last, 8'(addr), 8'd0, 16'(value)};
  endfunction

  function automatic logic [33:0] burst_header(input int tag, input int pos);
    return {1'b1, 1'b0, 4'd1, 2'd0, 2'(pos), 8'(tag), 16'd0};
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Count clk_fe cycles until smp_ready rises
  task automatic expect_ready(input string what);
    int waited;
    waited = 0;
    while (!smp_ready && waited < 40) begin
      @(posedge clk_fe);
      waited++;
    end
    $display("top_smoke: smp_ready rose %0d clk_fe cycles after %s", waited, what);
    check(waited <= 12, {"smp_ready within 12 clk_fe cycles after ", what});
  endtask

  // Count edges of the gated unit clocks
  int gated_edges = 0;

  always @(posedge u_dut.u_fe_if.gclk) gated_edges++;
  always @(posedge u_dut.u_pkt_rd.gclk) gated_edges++;
  always @(posedge u_dut.u_cfg.gclk) gated_edges++;
  always @(posedge u_dut.u_seq.gclk) gated_edges++;
  always @(posedge u_dut.u_result.gclk) gated_edges++;
  always @(posedge u_dut.u_chan_est.gclk) gated_edges++;
  always @(posedge u_dut.u_bmu.gclk) gated_edges++;
  always @(posedge u_dut.u_sova.gclk) gated_edges++;
  always @(posedge u_dut.u_deint.gclk) gated_edges++;
  always @(posedge u_dut.u_vit.gclk) gated_edges++;
  always @(posedge u_dut.u_tb_fire.gclk) gated_edges++;

  // Release both resets and wait for the port to open
  task automatic start_up();
    int waited;

    // Let the synchronizers settle high first, so that every register sees the reset edge
    wait_core(4);
    core_rst_n = 1'b0;
    fe_rst_n   = 1'b0;
    wait_core(4);
    check(!$isunknown({smp_ready, blk_valid, blk_data, rf_ctrl, scan_out}), "outputs known in reset");
    check(!smp_ready && !blk_valid && rf_ctrl == 4'd0, "outputs low in reset");
    core_rst_n = 1'b1;
    fe_rst_n   = 1'b1;
    waited = 0;
    while (!smp_ready && waited < 40) begin
      @(posedge clk_fe);
      waited++;
    end
    $display("top_smoke: smp_ready rose %0d clk_fe cycles after the resets", waited);
    check(waited <= 12, "smp_ready within 12 clk_fe cycles");
  endtask

  // Configuration, malformed packets and resets
  task automatic directed();
    int base_handovers;
    int base_writes;

    $display("top_smoke: defaults");
    start_up();
    check(u_dut.u_cfg.early == 1'b1 && u_dut.u_cfg.tsc == 3'd0, "configuration defaults");

    $display("top_smoke: configuration packet");
    send(cfg_header(5));
    send(cfg_write(8'h00, 16'h0000, 0));
    send(cfg_write(8'h01, 16'hFFF5, 0));
    send(cfg_write(8'h02, 16'h1234, 0));
    send(cfg_write(8'h03, 16'h0156, 0));
    send(cfg_write(8'h07, 16'h0007, 1));
    wait_core(40);
    check(u_dut.u_cfg.early == 1'b0, "EARLY written");
    check(u_dut.u_cfg.tsc == 3'd5, "TSC written, upper bits ignored");
    check(u_dut.u_cfg.page_thr == 16'h1234, "PAGE_THR written");
    check(u_dut.u_cfg.erase_thr == 8'h56, "ERASE_THR written");
    check(cfg_writes == 5, "five writes applied");

    $display("top_smoke: malformed packets");
    base_handovers = handovers;
    base_writes = cfg_writes;
    send(cfg_header(2));
    send(cfg_write(8'h01, 1, 0));
    send(cfg_header(1));
    send(cfg_write(8'h01, 2, 1));
    send(cfg_header(1));
    send(cfg_write(8'h01, 3, 0));
    send(cfg_write(8'h01, 3, 1));
    send(cfg_header(2));
    send(cfg_write(8'h01, 3, 1));
    send(cfg_header(1));
    send(cfg_write(8'h01, 3, 0));
    send(cfg_write(8'h01, 3, 0));
    send(cfg_write(8'h01, 3, 1));
    send({1'b1, 1'b0, 4'd3, 28'd1});
    send(cfg_write(8'h01, 3, 1));
    send(cfg_write(8'h01, 3, 0));
    send(cfg_write(8'h01, 3, 1));
    send(burst_header(8'h11, 0));
    repeat (9) send(34'h0_0000_1111);
    send(34'h1_0000_1111);
    send(burst_header(8'h12, 0));
    repeat (156) send(34'h0_0000_2222);
    send(34'h1_0000_2222);
    send(cfg_header(0, 1));
    wait_core(60);
    check(handovers - base_handovers == 2, $sformatf("two packets handed over, saw %0d",
          handovers - base_handovers));
    check(cfg_writes - base_writes == 1, "one write from the malformed run");
    check(u_dut.u_cfg.tsc == 3'd2, "only the well-formed write applied");
    check(offers == 0, "no burst offered");

    $display("top_smoke: clk_fe reset in mid-packet");
    send(cfg_header(3));
    send(cfg_write(8'h01, 6, 0));
    @(posedge clk_fe);
    #3;
    fe_rst_n = 1'b0;
    #0.5;
    check(!smp_ready, "smp_ready falls at once with fe_rst_n");
    wait_core(8);
    check(!u_dut.u_pkt_rd.queue_ready, "core clears its side of the queue");
    @(posedge clk_fe);
    #2;
    fe_rst_n = 1'b1;
    expect_ready("the clk_fe reset");
    send(cfg_write(8'h01, 6, 0));
    send(cfg_write(8'h01, 6, 1));
    send(cfg_header(1));
    send(cfg_write(8'h01, 4, 1));
    wait_core(40);
    check(u_dut.u_cfg.tsc == 3'd4, "packet after the clk_fe reset applied");
    check(u_dut.u_cfg.early == 1'b0, "configuration kept through a clk_fe reset");
    check(u_dut.u_fe_if.buf_full == u_dut.u_pkt_rd.buf_free, "queue empty after the clk_fe reset");

    $display("top_smoke: clk_core reset in mid-packet");
    send(cfg_header(2));
    send(cfg_write(8'h00, 1, 0));
    #5;
    core_rst_n = 1'b0;
    #0.5;
    check(!smp_ready && !blk_valid && rf_ctrl == 4'd0, "outputs fall at once with core_rst_n");
    check(u_dut.u_cfg.early == 1'b1 && u_dut.u_cfg.tsc == 3'd0, "configuration back to defaults");
    wait_core(3);
    core_rst_n = 1'b1;
    expect_ready("the clk_core reset");
    send(cfg_write(8'h01, 7, 1));
    send(cfg_header(1));
    send(cfg_write(8'h01, 3, 1));
    wait_core(40);
    check(u_dut.u_cfg.tsc == 3'd3, "packet after the clk_core reset applied");

    $display("top_smoke: one-cycle clk_core resets at several clk_fe phases");
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge clk_fe);
      #(1.0 + phase * 4.7);
      core_rst_n = 1'b0;
      #(2 * CORE_HALF);
      core_rst_n = 1'b1;
      send(cfg_header(1));
      send(cfg_write(8'h01, phase, 1));
      wait_core(30);
      check(u_dut.u_cfg.tsc == 3'(phase), $sformatf("write after a reset at phase %0d", phase));
      check(u_dut.u_fe_if.buf_full == u_dut.u_pkt_rd.buf_free,
            $sformatf("queue in step after a reset at phase %0d", phase));
    end

    $display("top_smoke: block whose only burst is aborted");
    send(burst_header(8'h55, 0));
    repeat (155) send(34'h0_1234_5678);
    send(34'h1_1234_5678);
    wait (u_dut.u_seq.eq_busy);
    wait_core(20);
    fe_rst_n = 1'b0;
    wait_core(4);
    check(!u_dut.u_seq.eq_busy, "equalization aborted by the clk_fe reset");
    fe_rst_n = 1'b1;
    expect_ready("the abort");
    send(burst_header(8'h56, 0));
    repeat (155) send(34'h0_1234_5678);
    send(34'h1_1234_5678);
    wait_core(3000);
    check(rec_words.size() == 9, $sformatf("one record for the empty block, saw %0d words",
          rec_words.size()));
    if (rec_words.size() >= 9) begin
      check(rec_words[0][31:18] == {8'h55, 4'd0, 1'b0, 1'b0}, $sformatf(
            "record of the empty block has no bursts and fails, status %08h", rec_words[0]));
      check(rec_words[2] == 32'd0, "no peaks in the empty record");
    end
    check(attempts.size() == 1 && attempts[0] == 16'h5500, "one attempt with no bursts");

    $display("top_smoke: idle clocks");
    wait_core(100);
    gated_edges = 0;
    wait_core(5000);
    $display("top_smoke: %0d gated clock edges in 5000 idle cycles", gated_edges);
    check(gated_edges == 0, "every unit clock gated while idle");
  endtask

  // Replay a generated case and compare the port outputs
  logic [47:0] words [MAX_WORDS];
  logic [31:0] expect_rec [MAX_WORDS];
  logic [15:0] expect_att [256];
  logic [31:0] counts [3];

  task automatic run_case(input string name);
    string  path;
    int     word_count;
    int     rec_count;
    int     att_count;
    int     idle_cycles;
    logic [31:0] mask;

    path = {"tests/cases/", name};
    $readmemh({path, ".count.hex"}, counts);
    word_count = counts[0];
    rec_count  = counts[1];
    att_count  = counts[2];
    $readmemh({path, ".words.hex"}, words);
    if (rec_count > 0) $readmemh({path, ".rec.hex"}, expect_rec);
    if (att_count > 0) $readmemh({path, ".att.hex"}, expect_att);
    $display("top_smoke: case %s, %0d words, %0d records, %0d attempts", name, word_count,
             rec_count, att_count);

    start_up();
    for (int n = 0; n < word_count; n++) begin
      repeat (words[n][47:36]) @(posedge clk_fe);
      if (words[n][35:34] == 2'd1) begin
        $display("top_smoke: clk_core reset before word %0d", n);
        #3;
        core_rst_n = 1'b0;
        wait_core(2);
        #1;
        core_rst_n = 1'b1;
      end else if (words[n][35:34] == 2'd2) begin
        $display("top_smoke: clk_fe reset before word %0d", n);
        #3;
        fe_rst_n = 1'b0;
        repeat (2) @(posedge clk_fe);
        #1;
        fe_rst_n = 1'b1;
      end
      send(words[n][33:0]);
    end

    // Wait until the block has gone quiet
    idle_cycles = 0;
    while (idle_cycles < 4000) begin
      @(posedge clk_core);
      if (blk_valid || u_dut.u_seq.gate_en) idle_cycles = 0;
      else idle_cycles++;
    end

    check(rec_words.size() == 9 * rec_count, $sformatf("%0d records, expected %0d",
          rec_words.size() / 9, rec_count));
    if (!stall) begin
      check(attempts.size() == att_count, $sformatf("%0d attempts, expected %0d",
            attempts.size(), att_count));
    end
    $display("top_smoke: longest equalization %0d cycles, longest attempt %0d cycles",
             max_equalize, max_decode);
    $display("top_smoke: smp_ready held a word for %0d clk_fe cycles", held_words);

    // Compare only the order of blocks when the receiver stalls
    if (stall) begin
      for (int r = 0; r < rec_count && 9 * r < rec_words.size(); r++) begin
        check(rec_words[9 * r][31:24] == expect_rec[9 * r][31:24],
              $sformatf("record %0d tag %02h, expected %02h", r, rec_words[9 * r][31:24],
                        expect_rec[9 * r][31:24]));
      end
      return;
    end
    for (int r = 0; r < rec_count && 9 * r + 8 < rec_words.size(); r++) begin
      for (int w = 0; w < 9; w++) begin
        mask = (w == 0) ? 32'hFFFC_0000 : 32'hFFFF_FFFF;
        check((rec_words[9 * r + w] & mask) == (expect_rec[9 * r + w] & mask),
              $sformatf("record %0d word %0d: %08h, expected %08h", r, w,
                        rec_words[9 * r + w], expect_rec[9 * r + w]));
      end
    end
    for (int a = 0; a < att_count && a < attempts.size(); a++) begin
      check(attempts[a] == expect_att[a], $sformatf("attempt %0d: %04h, expected %04h", a,
            attempts[a], expect_att[a]));
    end

  endtask

  // Hold blk_ready low for stretches in the back-pressure case

  int stall_cycle = 0;

  always @(negedge clk_core) begin
    stall_cycle <= (stall_cycle == 21999) ? 0 : stall_cycle + 1;
    if (stall) blk_ready <= (stall_cycle >= 20000) && ($urandom_range(0, 3) != 0);
    else blk_ready <= 1'b1;
  end

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "directed";
    if (name == "directed") begin
      directed();
    end else begin
      stall = (name == "backpressure");
      run_case(name);
    end
    if (errors == 0) begin
      $display("top_smoke: PASS %s, %0d checks", name, checks);
    end else begin
      $display("top_smoke: FAIL %s, %0d of %0d checks failed", name, errors, checks);
    end
    $finish;
  end

endmodule
