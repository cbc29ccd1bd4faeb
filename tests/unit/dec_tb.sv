`timescale 1ns/1ps
// Decoder unit testbench
module dec_tb;

  localparam int PERIOD = 8;
  localparam int STEPS = 228;
  localparam int SOFT_BASE = 3;
  localparam int PAIR_BASE = SOFT_BASE + 456;
  localparam int WORD_BASE = PAIR_BASE + 456;
  localparam int METRIC_AT = WORD_BASE + STEPS;
  localparam int DATA_BASE = METRIC_AT + 1;
  localparam int PASS_AT = DATA_BASE + 6;
  localparam int VECTOR_LINES = PASS_AT + 1;
  localparam int FORWARD_BUDGET = 236;
  localparam int TRACEBACK_BUDGET = 234;
  localparam int ATTEMPT_BUDGET = 470;

  // Flags of a case
  localparam int REUSE_BANKS = 1;
  localparam int LATE_BANK3 = 2;
  localparam int RESET_DURING = 4;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [1:0]  wr_pos;
  logic        wr_half;
  logic        soft_valid;
  logic [6:0]  soft_addr;
  logic [7:0]  soft_value;
  logic        rd_start;
  logic [3:0]  rd_mask;
  logic        rd_half;
  logic        rd_busy;
  logic        pair_valid;
  logic        pair_last;
  logic [7:0]  pair_s0;
  logic [7:0]  pair_s1;
  logic [3:0]  bank_en;
  logic [3:0]  bank_wr;
  logic [31:0] bank_addr;
  logic [63:0] bank_wr_data;
  logic [63:0] bank_rd_data;
  logic        dec_wr_en;
  logic [7:0]  dec_wr_addr;
  logic [15:0] dec_wr_data;
  logic        fwd_done;
  logic [15:0] metric;
  logic        tb_start;
  logic        tbmem_en;
  logic        tbmem_wr;
  logic [7:0]  tbmem_addr;
  logic [15:0] tbmem_wr_data;
  logic [15:0] tbmem_rd_data;
  logic        bit_valid;
  logic [7:0]  bit_index;
  logic        bit_value;
  logic        done;
  logic        pass;

  logic [31:0] vector [VECTOR_LINES];
  string       names [$];
  string       name;
  int          errors;
  int          cycle;
  int          first_read;
  int          first_pair;
  int          pair_count;
  int          word_count;
  int          bit_count;
  int          forward_cycles;
  int          traceback_cycles;
  int          tb_start_cycle;
  int          worst_forward;
  int          worst_traceback;
  int          worst_attempt;
  int          cases_run;
  int          done_seen;
  int          fwd_done_seen;
  int          busy_count;
  logic        attempt_open;
  logic        metric_hold;
  logic [15:0] metric_held;
  logic [183:0] decoded;

  pchd_deint u_deint (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_pos       (wr_pos),
    .wr_half      (wr_half),
    .soft_valid   (soft_valid),
    .soft_addr    (soft_addr),
    .soft_value   (soft_value),
    .rd_start     (rd_start),
    .rd_mask      (rd_mask),
    .rd_half      (rd_half),
    .rd_busy      (rd_busy),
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

  for (genvar p = 0; p < 4; p++) begin : g_bank
    pchd_sram_1p u_sbank (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (bank_en[p]),
      .wr      (bank_wr[p]),
      .addr    (bank_addr[8*p +: 8]),
      .wr_data (bank_wr_data[16*p +: 16]),
      .rd_data (bank_rd_data[16*p +: 16])
    );
  end

  pchd_vit u_vit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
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
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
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
    .bit_index     (bit_index),
    .bit_value     (bit_value),
    .done          (done),
    .pass          (pass)
  );

  pchd_sram_1p u_tbmem (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (tbmem_en),
    .wr      (tbmem_wr),
    .addr    (tbmem_addr),
    .wr_data (tbmem_wr_data),
    .rd_data (tbmem_rd_data)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  function automatic logic [7:0] expected_pair(int i, int which);
    return vector[PAIR_BASE + 2 * i + which][7:0];
  endfunction

  task automatic fail(string text);
    errors++;
    $display("FAIL %s cycle %0d: %s", name, cycle, text);
  endtask

  // Count cycles and check the pair stream, decisions and bits as they pass
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_read    <= -1;
      first_pair    <= -1;
      pair_count    <= 0;
      word_count    <= 0;
      bit_count     <= 0;
      fwd_done_seen <= 0;
      done_seen     <= 0;
      metric_hold   <= 1'b0;
      busy_count    <= 0;
      cycle         <= 0;
    end else begin
      cycle <= cycle + 1;
      if (rd_start) begin
        first_read    <= -1;
        first_pair    <= -1;
        pair_count    <= 0;
        word_count    <= 0;
        bit_count     <= 0;
        fwd_done_seen <= 0;
        done_seen     <= 0;
        busy_count    <= 0;
      end
      if (rd_busy) begin
        busy_count <= busy_count + 1;
      end
      if (|(bank_en & ~bank_wr & ~rd_mask)) begin
        fail("bank read outside the mask");
      end
      if (!rd_busy && |(bank_en & ~bank_wr)) begin
        fail("bank read while rd_busy is low");
      end
      if (tb_start) begin
        tb_start_cycle <= cycle;
      end
      if (attempt_open && first_read < 0 && rd_busy) begin
        first_read <= cycle;
      end
      if (|(bank_en & bank_wr & ~(4'b1 << wr_pos))) begin
        fail("bank written outside the write position");
      end
      if (pair_valid) begin
        metric_hold <= 1'b0;
        if (pair_count == 0) begin
          first_pair <= cycle;
        end else if (cycle != first_pair + pair_count) begin
          fail($sformatf("pair %0d not in the cycle after the previous", pair_count));
        end
        if (pair_count >= STEPS) begin
          fail("more than 228 pairs");
        end else begin
          if (pair_s0 !== expected_pair(pair_count, 0) || pair_s1 !== expected_pair(pair_count, 1)) begin
            fail($sformatf("pair %0d is %02x %02x, expected %02x %02x", pair_count, pair_s0, pair_s1, expected_pair(pair_count, 0), expected_pair(pair_count, 1)));
          end
          if (pair_last !== (pair_count == STEPS - 1)) begin
            fail($sformatf("pair_last %0b at pair %0d", pair_last, pair_count));
          end
        end
        pair_count <= pair_count + 1;
      end
      if (dec_wr_en) begin
        if (dec_wr_addr !== 8'(word_count)) begin
          fail($sformatf("decision address %0d, expected %0d", dec_wr_addr, word_count));
        end
        if (dec_wr_data !== vector[WORD_BASE + word_count][15:0]) begin
          fail($sformatf("decision word %0d is %04x, expected %04x", word_count, dec_wr_data, vector[WORD_BASE + word_count][15:0]));
        end
        word_count <= word_count + 1;
      end
      if (fwd_done) begin
        fwd_done_seen  <= fwd_done_seen + 1;
        forward_cycles <= cycle - first_read;
        metric_hold    <= 1'b1;
        metric_held    <= metric;
        if (metric !== vector[METRIC_AT][15:0]) begin
          fail($sformatf("metric %0d, expected %0d", metric, vector[METRIC_AT][15:0]));
        end
        if (word_count != STEPS) begin
          fail($sformatf("fwd_done after %0d decision words", word_count));
        end
        if (busy_count != STEPS) begin
          fail($sformatf("rd_busy high for %0d cycles", busy_count));
        end
      end
      if (metric_hold && metric !== metric_held) begin
        fail("metric changed before the next pass");
      end
      if (bit_valid) begin
        if (bit_index !== 8'(183 - bit_count)) begin
          fail($sformatf("bit index %0d, expected %0d", bit_index, 183 - bit_count));
        end else begin
          decoded[bit_index] <= bit_value;
        end
        bit_count <= bit_count + 1;
      end
      if (done) begin
        done_seen        <= done_seen + 1;
        traceback_cycles <= cycle - tb_start_cycle;
      end
      if (tbmem_en && tbmem_wr && u_tb_fire.busy) begin
        fail("traceback store written during the traceback");
      end
    end
  end

  // Drive inputs just after the edge, clear of the gated clocks
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // Load the soft values of one burst as the equalizer does
  task automatic write_burst(int position, logic half);
    for (int j = 0; j < 114; j++) begin
      tick();
      wr_pos     = 2'(position);
      wr_half    = half;
      soft_valid = 1'b1;
      soft_addr  = 7'(j);
      soft_value = vector[SOFT_BASE + 114 * position + j][7:0];
      if ($urandom_range(3) == 0) begin
        tick();
        soft_valid = 1'b0;
      end
    end
    tick();
    soft_valid = 1'b0;
  endtask

  task automatic start_pass();
    tick();
    attempt_open = 1'b1;
    rd_start     = 1'b1;
    rd_mask      = vector[0][3:0];
    rd_half      = vector[1][0];
    tick();
    rd_start = 1'b0;
    tick();
    if (!rd_busy) begin
      fail("rd_busy low after rd_start");
    end
  endtask

  // Run one attempt and compare its results
  task automatic run_attempt();
    int flags;
    int wait_cycles;
    int attempt_cycles;
    flags = int'(vector[2]);
    fork
      start_pass();
      if ((flags & LATE_BANK3) != 0) begin
        write_burst(3, vector[1][0]);
      end
    join
    wait (fwd_done_seen == 1);
    wait_cycles = $urandom_range(1, 6);
    repeat (wait_cycles) tick();
    if (rd_busy) begin
      fail("rd_busy still high after fwd_done");
    end
    tb_start = 1'b1;
    tick();
    tb_start = 1'b0;
    wait (done_seen == 1);
    tick();
    attempt_open = 1'b0;
    if (pair_count != STEPS) begin
      fail($sformatf("%0d pairs", pair_count));
    end
    if (bit_count != 184) begin
      fail($sformatf("%0d data bits", bit_count));
    end
    for (int w = 0; w < 6; w++) begin
      for (int b = 0; b < 32; b++) begin
        if (32 * w + b < 184 && decoded[32 * w + b] !== vector[DATA_BASE + w][b]) begin
          fail($sformatf("data bit %0d is %0b", 32 * w + b, decoded[32 * w + b]));
        end
      end
    end
    if (pass !== vector[PASS_AT][0]) begin
      fail($sformatf("pass %0b, expected %0b", pass, vector[PASS_AT][0]));
    end
    if (forward_cycles > FORWARD_BUDGET) begin
      fail($sformatf("forward pass took %0d cycles", forward_cycles));
    end
    if (traceback_cycles > TRACEBACK_BUDGET) begin
      fail($sformatf("traceback took %0d cycles", traceback_cycles));
    end
    attempt_cycles = forward_cycles + traceback_cycles;
    if (attempt_cycles >= ATTEMPT_BUDGET) begin
      fail($sformatf("attempt took %0d cycles", attempt_cycles));
    end
    worst_forward   = (forward_cycles > worst_forward) ? forward_cycles : worst_forward;
    worst_traceback = (traceback_cycles > worst_traceback) ? traceback_cycles : worst_traceback;
    worst_attempt   = (attempt_cycles > worst_attempt) ? attempt_cycles : worst_attempt;
    $display("dec_tb: %-14s mask %04b half %0d metric %5d pass %0b forward %0d traceback %0d errors %0d", name, vector[0][3:0], vector[1][0], metric, pass, forward_cycles, traceback_cycles, errors);
  endtask

  // Reset the decoder in the middle of a forward pass
  task automatic reset_during_pass();
    start_pass();
    repeat ($urandom_range(40, 200)) tick();
    rst_n = 1'b0;
    repeat (2) tick();
    rst_n = 1'b1;
    attempt_open = 1'b0;
    $display("dec_tb: %-14s reset during the forward pass", name);
  endtask

  // Read the case list and run every case
  initial begin
    string folder;
    string line;
    int    list;
    errors          = 0;
    worst_forward   = 0;
    worst_traceback = 0;
    worst_attempt   = 0;
    cases_run       = 0;
    attempt_open    = 1'b0;
    scan_en         = 1'b0;
    wr_pos          = '0;
    wr_half         = 1'b0;
    soft_valid      = 1'b0;
    soft_addr       = '0;
    soft_value      = '0;
    rd_start        = 1'b0;
    rd_mask         = '0;
    rd_half         = 1'b0;
    tb_start        = 1'b0;
    rst_n           = 1'b1;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit_dec";
    end
    list = $fopen({folder, "/cases.txt"}, "r");
    if (list == 0) begin
      $fatal(1, "dec_tb: no case list in %s", folder);
    end
    while ($fgets(line, list) > 0) begin
      if (line.len() > 1) begin
        names.push_back(line.substr(0, line.len() - 2));
      end
    end
    $fclose(list);
    #1;
    rst_n = 1'b0;
    repeat (3) tick();
    rst_n = 1'b1;
    foreach (names[n]) begin
      int flags;
      name = names[n];
      $readmemh({folder, "/", name, ".vec.hex"}, vector);
      flags = int'(vector[2]);
      if ((flags & REUSE_BANKS) == 0) begin
        for (int p = 0; p < 4; p++) begin
          if (!((flags & LATE_BANK3) != 0 && p == 3)) begin
            write_burst(p, vector[1][0]);
          end
        end
      end
      if ((flags & RESET_DURING) != 0) begin
        reset_during_pass();
      end
      run_attempt();
      cases_run++;
    end
    $display("dec_tb: %0d cases, worst forward %0d, traceback %0d, attempt %0d cycles", cases_run, worst_forward, worst_traceback, worst_attempt);
    if (errors != 0) begin
      $fatal(1, "dec_tb: FAIL with %0d errors", errors);
    end
    $display("dec_tb: PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 200000);
    $fatal(1, "dec_tb: timeout");
  end

endmodule
