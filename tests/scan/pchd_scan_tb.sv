// Scan shift bench of pchd
`timescale 1ns / 1ps
module pchd_scan_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 25.0;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        smp_ready;
  logic [31:0] blk_data;
  logic        blk_valid;
  logic [3:0]  rf_ctrl;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest = 0;
  int seed = 1;
  int failures = 0;

  pchd dut (
    .clk_core   (clk_core),
    .core_rst_n (1'b1),
    .clk_fe     (clk_fe),
    .fe_rst_n   (1'b1),
    .smp_data   (34'd0),
    .smp_valid  (1'b0),
    .smp_ready  (smp_ready),
    .blk_data   (blk_data),
    .blk_valid  (blk_valid),
    .blk_ready  (1'b0),
    .rf_ctrl    (rf_ctrl),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks at the shift rate, in phase
  always #(HALF_PERIOD_NS) clk_core = ~clk_core;
  always #(HALF_PERIOD_NS) clk_fe = ~clk_fe;

  initial begin
    string name;
    int cycles;

    // Take the chain lengths that the netlist walk found
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN FAIL: no +length%0d given", chain);
        $fatal(1, "missing chain length");
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        invert[chain] = 1'b0;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Shift a fresh random bit into every chain on each falling edge, and check the bit
    // that comes out against the one sent a chain length earlier
    cycles = 2 * longest + 16;
    $display("scan: shifting %0d cycles at %.1f MHz, seed %0d", cycles, 500.0 / HALF_PERIOD_NS, seed);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            if (mismatches[chain] < 4) begin
              $display("scan: chain %0d bit %0d came out as %b, sent %b", chain, cycle - length[chain],
                scan_out[chain], sent[chain][cycle - length[chain]]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d compared %0d mismatches %0d", chain, length[chain],
        compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
