// Soft-value bank and traceback store wrapper
module pchd_sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [15:0] wr_data,
  output logic [15:0] rd_data,
  output logic        clk_req
);

  logic [15:0] dout;
  logic        rd_pending;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (wr),
    .A_REN       (en & ~wr),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // Request the clock for an access and for the capture after a read
  assign clk_req = en | rd_pending;

  // Capture read data beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= en & ~wr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (rd_pending) begin
      rd_data <= dout;
    end
  end

endmodule
