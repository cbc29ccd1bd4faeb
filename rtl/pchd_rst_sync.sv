// Reset synchronizer with test bypass
module pchd_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Hand the raw reset to the registers in test mode, so that scan controls it
  assign rst_n_out = test_mode ? rst_n : sync;

endmodule
