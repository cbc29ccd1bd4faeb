// Result record and radio control
module pchd_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clk_req,
  input  logic        rec_load,
  input  logic        rec_send,
  input  logic        rec_release,
  input  logic [31:0] rec_status,
  input  logic [31:0] rec_peaks,
  input  logic [1:0]  rec_pos,
  input  logic        stop_set,
  input  logic        stop_clear,
  input  logic [15:0] metric,
  input  logic        bit_valid,
  input  logic        bit_value,
  output logic        sending,
  output logic [31:0] blk_data,
  output logic        blk_valid,
  input  logic        blk_ready,
  output logic [3:0]  rf_ctrl
);

  typedef enum logic [1:0] {
    EMPTY,
    HELD,
    SENDING
  } state_t;

  logic         gclk;
  logic         gate_en;
  state_t       state;
  logic [3:0]   word_index;
  logic [31:0]  status;
  logic [15:0]  metric_held;
  logic [31:0]  peaks;
  logic [183:0] data;
  logic [31:0]  next_word;
  logic         advance;

  // Clock while a record is written or sent, or the radio control changes
  assign gate_en = rec_load | rec_release | stop_set | stop_clear | rf_ctrl[1] | bit_valid |
                   (state == SENDING);

  // Request the trunk clock for every edge of this gate
  assign clk_req = gate_en;

  pchd_icg u_icg (
    .clk     (clk),
    .en      (clk_req),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Shift in the data bits, u(183) first
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else if (bit_valid) begin
      data <= {data[182:0], bit_value};
    end
  end

  // Capture the attempt's fields at its end
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      status      <= '0;
      metric_held <= '0;
      peaks       <= '0;
    end else if (rec_load) begin
      status      <= rec_status;
      metric_held <= metric;
      peaks       <= rec_peaks;
    end
  end

  // Hold, replace or send the record
  assign sending = (state == SENDING);
  assign advance = sending & (~blk_valid | blk_ready);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= EMPTY;
      word_index <= '0;
    end else if (rec_load) begin
      state      <= rec_send ? SENDING : HELD;
      word_index <= '0;
    end else if (rec_release && state == HELD) begin
      state      <= SENDING;
      word_index <= '0;
    end else if (advance) begin
      if (word_index == 4'd9) begin
        state <= EMPTY;
      end else begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  // Pick the next word of the record
  always_comb begin
    case (word_index)
      4'd0:    next_word = status;
      4'd1:    next_word = {16'd0, metric_held};
      4'd2:    next_word = peaks;
      4'd3:    next_word = data[31:0];
      4'd4:    next_word = data[63:32];
      4'd5:    next_word = data[95:64];
      4'd6:    next_word = data[127:96];
      4'd7:    next_word = data[159:128];
      4'd8:    next_word = {8'd0, data[183:160]};
      default: next_word = '0;
    endcase
  end

  // Load the east port registers
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_data  <= '0;
    end else if (advance) begin
      blk_valid <= (word_index != 4'd9);
      blk_data  <= next_word;
    end
  end

  // Drive the radio control, with a new block winning over a pass
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rf_ctrl <= '0;
    end else begin
      rf_ctrl[1] <= rec_load;
      if (rec_load) begin
        rf_ctrl[3:2] <= rec_pos;
      end
      if (stop_clear) begin
        rf_ctrl[0] <= 1'b0;
      end else if (stop_set) begin
        rf_ctrl[0] <= 1'b1;
      end
    end
  end

endmodule
