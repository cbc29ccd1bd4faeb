// Soft-value deinterleaver
module pchd_deint (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clk_req,
  input  logic [1:0]  wr_pos,
  input  logic        wr_half,
  input  logic        soft_valid,
  input  logic [6:0]  soft_addr,
  input  logic [7:0]  soft_value,
  input  logic        rd_start,
  input  logic [3:0]  rd_mask,
  input  logic        rd_half,
  output logic        rd_busy,
  output logic        pair_valid,
  output logic        pair_last,
  output logic [7:0]  pair_s0,
  output logic [7:0]  pair_s1,
  output logic [3:0]  bank_en,
  output logic [3:0]  bank_wr,
  output logic [31:0] bank_addr,
  output logic [63:0] bank_wr_data,
  input  logic [63:0] bank_rd_data
);

  logic       gclk;
  logic       gate_en;
  logic [7:0] step;
  logic [5:0] residue_even;
  logic [5:0] residue_odd;
  logic [7:0] addr_even;
  logic [7:0] addr_odd;
  logic [3:0] rd_en;
  logic       last_step;
  logic [1:0] data_valid;
  logic [1:0] data_last;
  logic [1:0] data_odd;
  logic [1:0] data_use_even;
  logic [1:0] data_use_odd;
  logic [7:0] even_value;
  logic [7:0] odd_value;

  // Clock only while a forward pass is in flight
  assign gate_en = rd_start | rd_busy | (|data_valid) | pair_valid;

  // Request the trunk clock for every edge of this gate
  assign clk_req = gate_en;

  pchd_icg u_icg (
    .clk     (clk),
    .en      (clk_req),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Step through the 228 decoder steps
  assign last_step = (step == 8'd227);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_busy <= 1'b0;
    end else if (rd_start) begin
      rd_busy <= 1'b1;
    end else if (last_step) begin
      rd_busy <= 1'b0;
    end
  end

  // Step the interleaving residues by 98 mod 57 per decoder step
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= '0;
      residue_even <= '0;
      residue_odd  <= 6'd49;
    end else if (rd_start || last_step) begin
      step         <= '0;
      residue_even <= '0;
      residue_odd  <= 6'd49;
    end else if (rd_busy) begin
      step         <= step + 8'd1;
      residue_even <= (residue_even >= 6'd16) ? residue_even - 6'd16 : residue_even + 6'd41;
      residue_odd  <= (residue_odd >= 6'd16) ? residue_odd - 6'd16 : residue_odd + 6'd41;
    end
  end

  // Form read addresses and enables
  assign addr_even = {rd_half, residue_even, step[1]};
  assign addr_odd  = {rd_half, residue_odd, step[1]};

  always_comb begin
    rd_en    = '0;
    rd_en[0] = rd_busy & ~step[0] & rd_mask[0];
    rd_en[1] = rd_busy & ~step[0] & rd_mask[1];
    rd_en[2] = rd_busy & step[0] & rd_mask[2];
    rd_en[3] = rd_busy & step[0] & rd_mask[3];
  end

  // Drive the banks, with the equalizer's write taking the port
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (soft_valid && wr_pos == p[1:0]) begin
        bank_en[p]            = 1'b1;
        bank_wr[p]            = 1'b1;
        bank_addr[8*p +: 8]   = {wr_half, soft_addr};
      end else begin
        bank_en[p]            = rd_en[p];
        bank_wr[p]            = 1'b0;
        bank_addr[8*p +: 8]   = (p % 2 == 0) ? addr_even : addr_odd;
      end
      bank_wr_data[16*p +: 16] = {{8{soft_value[7]}}, soft_value};
    end
  end

  // Track reads through the two-cycle bank latency
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid    <= '0;
      data_last     <= '0;
      data_odd      <= '0;
      data_use_even <= '0;
      data_use_odd  <= '0;
    end else begin
      data_valid[0]    <= rd_busy;
      data_last[0]     <= rd_busy & last_step;
      data_odd[0]      <= step[0];
      data_use_even[0] <= rd_en[0] | rd_en[2];
      data_use_odd[0]  <= rd_en[1] | rd_en[3];
      data_valid[1]    <= data_valid[0];
      data_last[1]     <= data_last[0];
      data_odd[1]      <= data_odd[0];
      data_use_even[1] <= data_use_even[0];
      data_use_odd[1]  <= data_use_odd[0];
    end
  end

  // Select the banks of this step, zero for an unused burst
  assign even_value = data_odd[1] ? bank_rd_data[39:32] : bank_rd_data[7:0];
  assign odd_value  = data_odd[1] ? bank_rd_data[55:48] : bank_rd_data[23:16];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_last  <= 1'b0;
      pair_s0    <= '0;
      pair_s1    <= '0;
    end else begin
      pair_valid <= data_valid[1];
      pair_last  <= data_last[1];
      pair_s0    <= data_use_even[1] ? even_value : 8'd0;
      pair_s1    <= data_use_odd[1] ? odd_value : 8'd0;
    end
  end

endmodule
