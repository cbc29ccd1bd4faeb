// Viterbi decoder
module pchd_vit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clk_req,
  input  logic        pair_valid,
  input  logic        pair_last,
  input  logic [7:0]  pair_s0,
  input  logic [7:0]  pair_s1,
  output logic        dec_wr_en,
  output logic [7:0]  dec_wr_addr,
  output logic [15:0] dec_wr_data,
  output logic        fwd_done,
  output logic [15:0] metric
);

  localparam logic [15:0] UNREACHED = 16'd4096;

  logic        gclk;
  logic        gate_en;
  logic [8:0]  penalty_zero_s0;
  logic [8:0]  penalty_one_s0;
  logic [8:0]  penalty_zero_s1;
  logic [8:0]  penalty_one_s1;
  logic        branch_valid;
  logic        branch_last;
  logic [8:0]  branch [4];
  logic [15:0] path [16];
  logic [15:0] path_next [16];
  logic [15:0] decision;
  logic [7:0]  step;
  logic        final_step;

  // Clock while pairs, branch metrics or results are in flight
  assign gate_en = pair_valid | branch_valid | dec_wr_en | final_step | fwd_done;

  // Request the trunk clock for every edge of this gate
  assign clk_req = gate_en;

  pchd_icg u_icg (
    .clk     (clk),
    .en      (clk_req),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Penalize each soft value against code bits 0 and 1
  assign penalty_zero_s0 = pair_s0[7] ? 9'(-$signed({pair_s0[7], pair_s0})) : 9'd0;
  assign penalty_one_s0  = pair_s0[7] ? 9'd0 : {1'b0, pair_s0};
  assign penalty_zero_s1 = pair_s1[7] ? 9'(-$signed({pair_s1[7], pair_s1})) : 9'd0;
  assign penalty_one_s1  = pair_s1[7] ? 9'd0 : {1'b0, pair_s1};

  // Register the four branch metrics, indexed by 2 c0 + c1
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_last  <= 1'b0;
      branch[0]    <= '0;
      branch[1]    <= '0;
      branch[2]    <= '0;
      branch[3]    <= '0;
    end else begin
      branch_valid <= pair_valid;
      branch_last  <= pair_valid & pair_last;
      if (pair_valid) begin
        branch[0] <= penalty_zero_s0 + penalty_zero_s1;
        branch[1] <= penalty_zero_s0 + penalty_one_s1;
        branch[2] <= penalty_one_s0 + penalty_zero_s1;
        branch[3] <= penalty_one_s0 + penalty_one_s1;
      end
    end
  end

  // Add, compare and select for every next state
  for (genvar t = 0; t < 16; t++) begin : g_acs
    localparam logic [3:0] T = 4'(t);
    localparam int P0 = 2 * (t % 8);
    localparam int P1 = P0 + 1;
    localparam bit C0 = T[3] ^ T[0];
    localparam bit C1 = T[3] ^ T[2] ^ T[0];

    logic [15:0] sum_zero;
    logic [15:0] sum_one;

    assign sum_zero     = path[P0] + 16'(branch[{C0, C1}]);
    assign sum_one      = path[P1] + 16'(branch[{~C0, ~C1}]);
    assign decision[t]  = (sum_one < sum_zero);
    assign path_next[t] = decision[t] ? sum_one : sum_zero;
  end

  // Update path metrics, restarting them once the pass is done
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      path[0] <= '0;
      for (int s = 1; s < 16; s++) begin
        path[s] <= UNREACHED;
      end
    end else if (final_step) begin
      path[0] <= '0;
      for (int s = 1; s < 16; s++) begin
        path[s] <= UNREACHED;
      end
    end else if (branch_valid) begin
      for (int s = 0; s < 16; s++) begin
        path[s] <= path_next[s];
      end
    end
  end

  // Write one decision word per step
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= '0;
      dec_wr_en   <= 1'b0;
      dec_wr_addr <= '0;
      dec_wr_data <= '0;
      final_step  <= 1'b0;
    end else begin
      dec_wr_en  <= branch_valid;
      final_step <= branch_last;
      if (branch_valid) begin
        dec_wr_addr <= step;
        dec_wr_data <= decision;
        step        <= branch_last ? 8'd0 : step + 8'd1;
      end
    end
  end

  // Hand over the terminated-path metric
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_done <= 1'b0;
      metric   <= '0;
    end else begin
      fwd_done <= final_step;
      if (final_step) begin
        metric <= path[0];
      end
    end
  end

endmodule
