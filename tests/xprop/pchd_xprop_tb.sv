// Unknown-output bench of pchd
`timescale 1ns / 1ps
module pchd_xprop_tb;

  localparam real CORE_PERIOD_NS = 7.299;
  localparam real FE_PERIOD_NS = 38.461;
  localparam real FE_PHASE_NS = 3.217;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int IDLE_CYCLES = 300;
  localparam int AFTER_PACKET_CYCLES = 300;
  localparam int TAKE_LIMIT = 200;
  localparam int WORD_LIMIT = 16;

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

  logic [47:0] words [WORD_LIMIT];
  bit          checking = 1'b0;
  int          samples = 0;
  int          unknowns = 0;
  int          taken = 0;

  pchd dut (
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

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(FE_PHASE_NS);
    forever begin
      clk_fe = ~clk_fe;
      #(FE_PERIOD_NS / 2.0);
    end
  end

  // Check the control outputs in the middle of every cycle of both clocks
  task automatic sample(input string clock);
    if (!checking) begin
      return;
    end
    samples++;
    if ($isunknown({smp_ready, blk_valid, rf_ctrl})) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("xprop: at %0.1f ns (%s) smp_ready %b blk_valid %b rf_ctrl %b", $realtime, clock, smp_ready, blk_valid, rf_ctrl);
      end
    end
  endtask

  always @(negedge clk_core) sample("clk_core");
  always @(negedge clk_fe) sample("clk_fe");

  // Offer one word and wait until the block takes it
  task automatic offer(input logic [47:0] entry);
    int waited;
    repeat (int'(entry[47:36])) @(posedge clk_fe);
    #(DRIVE_DELAY_NS);
    smp_data = entry[33:0];
    smp_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_fe);
      waited++;
    end while (smp_ready !== 1'b1 && waited < TAKE_LIMIT);
    if (smp_ready !== 1'b1) begin
      $display("xprop: word %012h not taken in %0d clk_fe cycles", entry, TAKE_LIMIT);
    end else begin
      taken++;
    end
    #(DRIVE_DELAY_NS);
    smp_valid = 1'b0;
  endtask

  // Watchdog
  initial begin
    #(1ms);
    $display("XPROP FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    string path;
    int count;

    // Read the configuration packet
    if (!$value$plusargs("words=%s", path)) begin
      $display("XPROP FAIL: no +words file given");
      $fatal(1, "missing words");
    end
    for (int index = 0; index < WORD_LIMIT; index++) begin
      words[index] = '1;
    end
    $readmemh(path, words);
    count = 0;
    while (count < WORD_LIMIT && words[count] !== '1) begin
      count++;
    end
    $display("xprop: %0d words in %s", count, path);

    // Reset both domains from running clocks, since every register starts unknown
    #(150.3);
    $display("xprop: before reset smp_ready %b blk_valid %b rf_ctrl %b", smp_ready, blk_valid, rf_ctrl);
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    repeat (3) @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    checking = 1'b1;
    $display("xprop: resets asserted, checking from %0.1f ns", $realtime);
    #(200.7);
    core_rst_n = 1'b1;
    #(20.3);
    fe_rst_n = 1'b1;
    $display("xprop: resets released at %0.1f ns", $realtime);

    // Idle, then one configuration packet, then idle again
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("xprop: %0d idle cycles done", IDLE_CYCLES);
    for (int index = 0; index < count; index++) begin
      offer(words[index]);
    end
    $display("xprop: %0d of %0d words taken at %0.1f ns", taken, count, $realtime);
    repeat (AFTER_PACKET_CYCLES) @(posedge clk_core);

    // Verdict
    $display("xprop: %0d samples, %0d with an unknown control output", samples, unknowns);
    if (unknowns != 0 || taken != count || count == 0) begin
      $display("XPROP FAIL");
      $fatal(1, "unknown control output or packet not taken");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
