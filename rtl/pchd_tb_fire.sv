// Traceback and Fire check
module pchd_tb_fire (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clk_req,
  input  logic        dec_wr_en,
  input  logic [7:0]  dec_wr_addr,
  input  logic [15:0] dec_wr_data,
  input  logic        tb_start,
  output logic        tbmem_en,
  output logic        tbmem_wr,
  output logic [7:0]  tbmem_addr,
  output logic [15:0] tbmem_wr_data,
  input  logic [15:0] tbmem_rd_data,
  output logic        bit_valid,
  output logic [7:0]  bit_index,
  output logic        bit_value,
  output logic        done,
  output logic        pass
);

  // Fire generator below D^40
  localparam logic [39:0] GENERATOR = 40'h00_0482_0009;

  logic        gclk;
  logic        gate_en;
  logic        busy;
  logic        reading;
  logic [1:0]  read_pending;
  logic [3:0]  state;
  logic [7:0]  index;
  logic        data_bit;
  logic        parity_span;
  logic [39:0] power;
  logic [39:0] remainder;
  logic [39:0] remainder_next;

  // Clock while decisions are written or a traceback runs
  assign gate_en = dec_wr_en | tbmem_en | tb_start | busy | bit_valid | done;

  // Request the trunk clock for every edge of this gate
  assign clk_req = gate_en;

  pchd_icg u_icg (
    .clk     (clk),
    .en      (clk_req),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Hold busy from tb_start to done
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (tb_start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // Issue reads of steps 227 down to 1, else pass the decoder's writes through
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      tbmem_en      <= 1'b0;
      tbmem_wr      <= 1'b0;
      tbmem_addr    <= '0;
      tbmem_wr_data <= '0;
    end else if (tb_start) begin
      reading    <= 1'b1;
      tbmem_en   <= 1'b1;
      tbmem_wr   <= 1'b0;
      tbmem_addr <= 8'd227;
    end else if (reading) begin
      reading    <= (tbmem_addr != 8'd1);
      tbmem_en   <= (tbmem_addr != 8'd1);
      tbmem_addr <= tbmem_addr - 8'd1;
    end else if (!busy) begin
      tbmem_en      <= dec_wr_en;
      tbmem_wr      <= dec_wr_en;
      tbmem_addr    <= dec_wr_addr;
      tbmem_wr_data <= dec_wr_data;
    end
  end

  // Follow reads through the two-cycle store latency
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending[0] <= reading;
      read_pending[1] <= read_pending[0];
    end
  end

  // Trace the survivor state back one step per returned word
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      index <= '0;
    end else if (tb_start) begin
      state <= '0;
      index <= 8'd226;
    end else if (read_pending[1]) begin
      state <= {state[2:0], tbmem_rd_data[state]};
      index <= index - 8'd1;
    end
  end

  // The word of step k settles u(k - 1), which is bit 2 of the state after step k
  assign data_bit    = state[2];
  assign parity_span = (index <= 8'd223);

  // Emit data bits u(183) down to u(0)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_index <= '0;
      bit_value <= 1'b0;
    end else begin
      bit_valid <= read_pending[1] & (index <= 8'd183);
      if (read_pending[1]) begin
        bit_index <= index;
        bit_value <= data_bit;
      end
    end
  end

  // Accumulate the remainder, lowest power first
  assign remainder_next = data_bit ? remainder ^ power : remainder;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      power     <= 40'd1;
      remainder <= '0;
    end else if (tb_start) begin
      power     <= 40'd1;
      remainder <= '0;
    end else if (read_pending[1] && parity_span) begin
      power     <= {power[38:0], 1'b0} ^ (power[39] ? GENERATOR : 40'd0);
      remainder <= remainder_next;
    end
  end

  // Pass on a remainder of all ones
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      done <= read_pending[1] & (index == 8'd0);
      if (read_pending[1] && index == 8'd0) begin
        pass <= &remainder_next;
      end
    end
  end

endmodule
