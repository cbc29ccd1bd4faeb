// Equalizer branch metrics
module pchd_bmu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         clk_req,
  input  logic         abort,
  input  logic         sym_valid,
  input  logic         sym_last,
  input  logic [7:0]   sym_i,
  input  logic [7:0]   sym_q,
  input  logic [175:0] ref_i,
  input  logic [175:0] ref_q,
  output logic         bm_valid,
  output logic         bm_last,
  output logic [255:0] bm
);

  logic gclk;

  // Request the trunk clock for every edge of this gate
  assign clk_req = sym_valid | bm_valid;

  // Unit clock gate
  pchd_icg u_icg (
    .clk     (clk),
    .en      (clk_req),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Mark the step
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bm_valid <= 1'b0;
      bm_last <= 1'b0;
    end else begin
      bm_valid <= sym_valid & ~abort;
      bm_last <= sym_valid & sym_last & ~abort;
    end
  end

  // Distance from r(S) for bit 0 and from -r(S xor 15) for bit 1
  for (genvar x = 0; x < 2; x++) begin : g_bit
    for (genvar s = 0; s < 16; s++) begin : g_state
      localparam int ENTRY = (x == 0) ? s : (s ^ 15);

      logic signed [11:0] error_i;
      logic signed [11:0] error_q;
      logic        [11:0] distance;

      if (x == 0) begin : g_minus
        assign error_i = 12'(signed'(sym_i)) - 12'(signed'(ref_i[11 * ENTRY +: 11]));
        assign error_q = 12'(signed'(sym_q)) - 12'(signed'(ref_q[11 * ENTRY +: 11]));
      end else begin : g_plus
        assign error_i = 12'(signed'(sym_i)) + 12'(signed'(ref_i[11 * ENTRY +: 11]));
        assign error_q = 12'(signed'(sym_q)) + 12'(signed'(ref_q[11 * ENTRY +: 11]));
      end

      // Fold the increments of both negations into the sum
      assign distance = 12'(error_i ^ {12{error_i[11]}}) + 12'(error_q ^ {12{error_q[11]}}) + 12'(error_i[11]) + 12'(error_q[11]);

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          bm[8 * (16 * x + s) +: 8] <= '0;
        end else if (sym_valid) begin
          bm[8 * (16 * x + s) +: 8] <= (distance[11:9] != 3'd0) ? 8'hFF : distance[8:1];
        end
      end
    end
  end

endmodule
