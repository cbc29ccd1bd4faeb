// Equalizer sequence estimator with soft output
module pchd_sova #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         clk_req,
  input  logic         abort,
  input  logic         bm_valid,
  input  logic         bm_last,
  input  logic [255:0] bm,
  output logic         soft_valid,
  output logic [6:0]   soft_addr,
  output logic [7:0]   soft_value,
  output logic         done
);

  localparam logic [11:0] UNREACHED = 12'd512;
  localparam logic [7:0] FIRST_HALF_START = 8'(DEPTH + 6);
  localparam logic [7:0] FIRST_HALF_END = 8'(DEPTH + 62);
  localparam logic [7:0] SECOND_HALF_START = 8'(DEPTH + 91);
  localparam logic [7:0] SECOND_HALF_OFFSET = 8'(DEPTH + 34);
  localparam logic [7:0] LAST_STEP = 8'(DEPTH + 147);
  localparam logic [4:0] FLUSH_LAST = 5'(DEPTH - 5);

  logic        gclk;
  logic [11:0] metric [16];
  logic [15:0] survivor;
  logic [6:0]  distance [16];

  logic        flushing;
  logic [4:0]  flush_count;
  logic        decision_valid;
  logic [15:0] decision;
  logic [6:0]  difference [16];

  logic        hard [16][DEPTH];
  logic [6:0]  reliability [16][DEPTH];
  logic        hard_next [16][DEPTH];
  logic [6:0]  reliability_next [16][DEPTH];

  logic [7:0]  step;
  logic        coded;
  logic [7:0]  coded_index;

  // Request the trunk clock for every edge of this gate
  assign clk_req = bm_valid | decision_valid | done;

  // Unit clock gate
  pchd_icg u_icg (
    .clk     (clk),
    .en      (clk_req),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Add, compare and select for every next state
  for (genvar t = 0; t < 16; t++) begin : g_acs
    localparam int ZERO = 2 * (t % 8);
    localparam int ONE = ZERO + 1;
    localparam int BIT = t / 8;
    localparam logic [11:0] START = (t == 0) ? 12'd0 : UNREACHED;

    logic [11:0] sum_zero;
    logic [11:0] sum_one;
    logic [11:0] gap;
    logic [11:0] magnitude;

    assign sum_zero = metric[ZERO] + 12'(bm[8 * (16 * BIT + ZERO) +: 8]);
    assign sum_one = metric[ONE] + 12'(bm[8 * (16 * BIT + ONE) +: 8]);
    assign gap = metric[ONE] - metric[ZERO] + 12'(bm[8 * (16 * BIT + ONE) +: 8]) - 12'(bm[8 * (16 * BIT + ZERO) +: 8]);
    assign survivor[t] = gap[11];
    assign magnitude = gap[11] ? 12'(-gap) : gap;
    assign distance[t] = (magnitude > 12'd127) ? 7'd127 : magnitude[6:0];

    // Return to the start metrics between bursts
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        metric[t] <= START;
      end else if (bm_valid && !bm_last && !abort) begin
        metric[t] <= gap[11] ? sum_one : sum_zero;
      end else begin
        metric[t] <= START;
      end
    end
  end

  // Count the flush steps after the last symbol
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      flush_count <= '0;
    end else if (abort) begin
      flushing <= 1'b0;
      flush_count <= '0;
    end else if (bm_valid && bm_last) begin
      flushing <= 1'b1;
      flush_count <= '0;
    end else if (flushing) begin
      flush_count <= flush_count + 5'd1;
      if (flush_count == FLUSH_LAST) begin
        flushing <= 1'b0;
      end
    end
  end

  // Register decisions and differences for the exchange
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision <= '0;
      for (int t = 0; t < 16; t++) begin
        difference[t] <= '0;
      end
    end else begin
      decision_valid <= (bm_valid | flushing) & ~abort;
      decision <= survivor;
      for (int t = 0; t < 16; t++) begin
        difference[t] <= distance[t];
      end

      // Flush steps shift state 0 along its own entries
      if (flushing) begin
        decision[0] <= 1'b0;
        difference[0] <= 7'd127;
      end
    end
  end

  // Exchange the survivor entries
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      hard_next[t][0] = decision[t];
      reliability_next[t][0] = difference[t];
      for (int i = 1; i < DEPTH; i++) begin
        hard_next[t][i] = hard[2 * (t % 8) + 32'(decision[t])][i - 1];
        reliability_next[t][i] = reliability[2 * (t % 8) + 32'(decision[t])][i - 1];
        if (hard[2 * (t % 8)][i - 1] != hard[2 * (t % 8) + 1][i - 1] && difference[t] < reliability_next[t][i]) begin
          reliability_next[t][i] = difference[t];
        end
      end
    end
  end

  // Load every gated cycle because entries older than step 0 never reach the output
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 16; t++) begin
        for (int i = 0; i < DEPTH; i++) begin
          hard[t][i] <= 1'b0;
          reliability[t][i] <= '0;
        end
      end
    end else begin
      hard <= hard_next;
      reliability <= reliability_next;
    end
  end

  // Map the step to a coded bit
  always_comb begin
    coded = 1'b0;
    coded_index = step - FIRST_HALF_START;
    if (step >= FIRST_HALF_START && step <= FIRST_HALF_END) begin
      coded = 1'b1;
    end
    if (step >= SECOND_HALF_START && step <= LAST_STEP) begin
      coded = 1'b1;
      coded_index = step - SECOND_HALF_OFFSET;
    end
  end

  // Emit state 0's oldest entry
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      soft_valid <= 1'b0;
      soft_addr <= '0;
      soft_value <= '0;
      done <= 1'b0;
    end else begin
      soft_valid <= decision_valid & coded & ~abort;
      done <= decision_valid & (step == LAST_STEP) & ~abort;
      soft_addr <= coded_index[6:0];
      soft_value <= hard_next[0][DEPTH - 1] ? 8'(-{1'b0, reliability_next[0][DEPTH - 1]}) : {1'b0, reliability_next[0][DEPTH - 1]};
      if (abort || (decision_valid && step == LAST_STEP)) begin
        step <= '0;
      end else if (decision_valid) begin
        step <= step + 8'd1;
      end
    end
  end

endmodule
