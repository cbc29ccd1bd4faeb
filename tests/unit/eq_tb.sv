// Equalizer unit testbench
`timescale 1ns/1ps
module eq_tb;

  parameter int DEPTH = 12;
  localparam int CASES_MAX = 192;
  localparam int WORDS = 157;

  logic         clk = 1'b0;
  logic         wr_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         start = 1'b0;
  logic         abort = 1'b0;
  logic [2:0]   tsc = '0;
  logic         wr_en = 1'b0;
  logic [7:0]   wr_addr = '0;
  logic [31:0]  wr_data = '0;

  logic         buf_rd_en;
  logic [7:0]   buf_rd_addr;
  logic [31:0]  buf_rd_data;
  logic         buf_done;
  logic [7:0]   peak;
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
  logic         done;

  logic [31:0]  stimulus [CASES_MAX * WORDS];
  logic [7:0]   expected [CASES_MAX * 115];
  logic [23:0]  table_expected [CASES_MAX * 16];
  logic [31:0]  case_count [1];

  int cycle = 0;
  int errors = 0;
  int current = 0;
  int start_cycle = 0;
  int done_cycle = 0;
  int next_bit = 0;
  int symbols = 0;
  int last_symbol_cycle = 0;
  int buf_done_count = 0;
  int abort_cycle = -1;
  int longest = 0;
  int quiet_until = 0;
  bit checking = 1'b0;

  always #3.65 clk = ~clk;
  always #19.2 wr_clk = ~wr_clk;

  pchd_sram_2p u_bbuf (
    .wr_clk   (wr_clk),
    .wr_en    (wr_en),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_en    (buf_rd_en),
    .rd_addr  (buf_rd_addr),
    .rd_data  (buf_rd_data)
  );

  pchd_chan_est u_chan_est (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .abort       (abort),
    .tsc         (tsc),
    .buf_rd_en   (buf_rd_en),
    .buf_rd_addr (buf_rd_addr),
    .buf_rd_data (buf_rd_data),
    .buf_done    (buf_done),
    .peak        (peak),
    .sym_valid   (sym_valid),
    .sym_last    (sym_last),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .ref_i       (ref_i),
    .ref_q       (ref_q)
  );

  pchd_bmu u_bmu (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .abort     (abort),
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
    .DEPTH (DEPTH)
  ) u_sova (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .abort      (abort),
    .bm_valid   (bm_valid),
    .bm_last    (bm_last),
    .bm         (bm),
    .soft_valid (soft_valid),
    .soft_addr  (soft_addr),
    .soft_value (soft_value),
    .done       (done)
  );

  // Check the outputs of the running burst
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && abort_cycle >= 0 && cycle > abort_cycle) begin
      if (sym_valid || bm_valid || soft_valid || done || buf_rd_en) begin
        $error("eq_tb: output after abort in cycle %0d", cycle);
        errors++;
      end
    end
    // Skip the outputs that the previous burst still drains
    if (rst_n && checking && cycle > quiet_until) begin
      if (cycle == start_cycle + 1 && !buf_rd_en) begin
        $error("eq_tb: case %0d first read not in the cycle after start", current);
        errors++;
      end
      if (sym_valid) begin
        if (symbols > 0 && cycle != last_symbol_cycle + 1) begin
          $error("eq_tb: case %0d gap before symbol %0d", current, symbols);
          errors++;
        end
        if (sym_last != (symbols == 151)) begin
          $error("eq_tb: case %0d sym_last wrong at symbol %0d", current, symbols);
          errors++;
        end
        if (symbols == 0) begin
          for (int e = 0; e < 16; e++) begin
            if ({1'b0, ref_i[11 * e +: 11], 1'b0, ref_q[11 * e +: 11]} != table_expected[16 * current + e]) begin
              $error("eq_tb: case %0d r(%0d) is %0d %0d, expected %h", current, e,
                     $signed(ref_i[11 * e +: 11]), $signed(ref_q[11 * e +: 11]), table_expected[16 * current + e]);
              errors++;
            end
          end
        end
        symbols <= symbols + 1;
        last_symbol_cycle <= cycle;
      end
      if (buf_done) begin
        buf_done_count <= buf_done_count + 1;
        if (symbols != 151 || !sym_last) begin
          $error("eq_tb: case %0d buf_done before the last symbol", current);
          errors++;
        end
      end
      if (soft_valid) begin
        if (32'(soft_addr) != next_bit) begin
          $error("eq_tb: case %0d soft_addr %0d, expected %0d", current, soft_addr, next_bit);
          errors++;
        end else if (soft_value != expected[115 * current + next_bit]) begin
          $error("eq_tb: case %0d bit %0d soft value %0d, expected %0d", current, next_bit,
                 $signed(soft_value), $signed(expected[115 * current + next_bit]));
          errors++;
        end
        next_bit <= next_bit + 1;
      end
      if (done && (!soft_valid || soft_addr != 7'd113)) begin
        $error("eq_tb: case %0d done without bit 113", current);
        errors++;
      end
    end
  end

  // Write one burst into the buffer on the front-end clock
  task automatic load_case(input int index);
    for (int n = 0; n < WORDS; n++) begin
      @(posedge wr_clk);
      wr_en <= 1'b1;
      wr_addr <= 8'(n);
      wr_data <= (n == 0) ? 32'h1000_0000 : stimulus[WORDS * index + n];
    end
    @(posedge wr_clk);
    wr_en <= 1'b0;
    @(posedge wr_clk);
  endtask

  // Start the burst and return once it is done or aborted
  task automatic run_case(input int index, input int abort_after, input bit back_to_back);
    if (!back_to_back) begin
      repeat (3) @(posedge clk);
    end
    @(negedge clk);
    current = index;
    next_bit = 0;
    symbols = 0;
    buf_done_count = 0;
    done_cycle = 0;
    abort_cycle = -1;
    start = 1'b1;
    tsc = stimulus[WORDS * index][2:0];
    @(posedge clk);
    start_cycle = cycle;
    checking = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (abort_after > 0) begin
      repeat (abort_after - 1) @(negedge clk);
      abort = 1'b1;
      @(posedge clk);
      abort_cycle = cycle;
      repeat (2) @(negedge clk);
      abort = 1'b0;
      repeat (300) @(posedge clk);
      checking = 1'b0;
      abort_cycle = -1;
      $display("eq_tb: case %0d aborted %0d cycles after start, %0d soft values before, nothing after",
               index, abort_after, next_bit);
    end else begin
      while (done_cycle == 0 && cycle < start_cycle + 400) begin
        @(posedge clk);
        if (done && cycle > quiet_until) begin
          done_cycle = cycle;
        end
      end
      #1;
      checking = 1'b0;
      if (done_cycle == 0) begin
        $error("eq_tb: case %0d never finished", index);
        errors++;
      end else begin
        if (next_bit != 114) begin
          $error("eq_tb: case %0d gave %0d soft values", index, next_bit);
          errors++;
        end
        if (peak != expected[115 * index + 114]) begin
          $error("eq_tb: case %0d peak %0d, expected %0d", index, peak, expected[115 * index + 114]);
          errors++;
        end
        if (buf_done_count != 1) begin
          $error("eq_tb: case %0d buf_done pulsed %0d times", index, buf_done_count);
          errors++;
        end
        if (done_cycle - start_cycle >= 250) begin
          $error("eq_tb: case %0d took %0d cycles", index, done_cycle - start_cycle);
          errors++;
        end
        if (done_cycle - start_cycle > longest) begin
          longest = done_cycle - start_cycle;
        end
        $display("eq_tb: case %0d tsc %0d peak %0d, 114 soft values checked, %0d cycles",
                 index, stimulus[WORDS * index][2:0], peak, done_cycle - start_cycle);
      end
    end
  endtask

  // Start a burst in the cycle of the previous burst's last symbol
  task automatic run_overlapped(input int index);
    @(negedge clk);
    current = index;
    next_bit = 0;
    symbols = 0;
    start = 1'b1;
    tsc = stimulus[WORDS * index][2:0];
    @(posedge clk);
    checking = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (symbols < 150) begin
      @(negedge clk);
    end
    checking = 1'b0;
    quiet_until = cycle + 30;
    run_case(index, 0, 1'b1);
    quiet_until = 0;
  endtask

  initial begin
    string folder;
    int count;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/eq_count.hex"}, case_count);
    $readmemh({folder, "/eq_stimulus.hex"}, stimulus);
    $readmemh({folder, "/eq_table.hex"}, table_expected);
    $readmemh({folder, $sformatf("/eq_soft_%0d.hex", DEPTH)}, expected);
    count = int'(case_count[0]);
    $display("eq_tb: depth %0d, %0d cases", DEPTH, count);

    // Give the asynchronous reset a falling edge
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Equalize every case
    for (int index = 0; index < count; index++) begin
      load_case(index);
      run_case(index, 0, 1'b0);
    end

    // Restart in the cycle after done
    run_case(count - 1, 0, 1'b1);

    // Start the next burst together with the last symbol
    run_overlapped(count - 1);

    // Abort in each phase, then equalize the next burst
    load_case(0);
    run_case(0, 12, 1'b0);
    run_case(0, 0, 1'b0);
    run_case(0, 36, 1'b0);
    run_case(0, 0, 1'b0);
    run_case(0, 130, 1'b0);
    run_case(0, 0, 1'b0);
    run_case(0, 190 + DEPTH, 1'b0);
    run_case(0, 0, 1'b0);

    $display("eq_tb: longest equalization %0d cycles at depth %0d", longest, DEPTH);
    if (errors == 0) begin
      $display("eq_tb: PASS");
    end else begin
      $display("eq_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
