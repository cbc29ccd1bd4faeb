// Channel estimator
module pchd_chan_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         clk_req,
  input  logic         start,
  input  logic         abort,
  input  logic [2:0]   tsc,
  output logic         buf_rd_en,
  output logic [7:0]   buf_rd_addr,
  input  logic [31:0]  buf_rd_data,
  output logic         buf_done,
  output logic [7:0]   peak,
  output logic         sym_valid,
  output logic         sym_last,
  output logic [7:0]   sym_i,
  output logic [7:0]   sym_q,
  output logic [175:0] ref_i,
  output logic [175:0] ref_q
);

  localparam logic [7:0] TRAIN_FIRST = 8'd66;
  localparam logic [7:0] TRAIN_LAST = 8'd87;
  localparam logic [7:0] STREAM_LAST = 8'd151;
  localparam logic [3:0] STREAM_LEAD = 4'd12;

  logic         gclk;
  logic         busy;
  logic [2:0]   sequence_code;
  logic [15:0]  pattern;

  logic         read_train;
  logic         read_stream;
  logic [7:0]   read_count;

  logic         issue_valid;
  logic         issue_train;
  logic         issue_last;
  logic         issue_zero;
  logic [1:0]   issue_phase;
  logic         data_valid;
  logic         data_train;
  logic         data_last;
  logic         data_zero;
  logic [1:0]   data_phase;

  logic [7:0]   sample_i;
  logic [7:0]   sample_q;
  logic [7:0]   negated_i;
  logic [7:0]   negated_q;
  logic [7:0]   rotated_i;
  logic [7:0]   rotated_q;
  logic         train_valid;
  logic [4:0]   train_count;
  logic [12:0]  correlation_i [7];
  logic [12:0]  correlation_q [7];

  logic         magnitude_valid;
  logic [2:0]   magnitude_lag;
  logic [12:0]  magnitude;
  logic [12:0]  lag_i;
  logic [12:0]  lag_q;
  logic         energy_valid;
  logic [2:0]   energy_lag;
  logic [14:0]  energy [3];
  logic [14:0]  energy_chosen;
  logic [1:0]   choice;
  logic         choose_valid;
  logic [1:0]   window;

  logic         table_busy;
  logic [3:0]   table_index;
  logic [7:0]   tap_i [5];
  logic [7:0]   tap_q [5];
  logic [10:0]  entry_i;
  logic [10:0]  entry_q;

  // Request the trunk clock for every edge of this gate
  assign clk_req = start | busy;

  // Unit clock gate
  pchd_icg u_icg (
    .clk     (clk),
    .en      (clk_req),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Select training bits 5 to 20 of the sequence
  always_comb begin
    case (sequence_code)
      3'd0:    pattern = 16'h221D;
      3'd1:    pattern = 16'hA3DD;
      3'd2:    pattern = 16'h12EE;
      3'd3:    pattern = 16'h116F;
      3'd4:    pattern = 16'hC13A;
      3'd5:    pattern = 16'h906B;
      3'd6:    pattern = 16'h28DF;
      default: pattern = 16'hBA47;
    endcase
  end

  // Take the 8 most significant bits of I and Q
  assign sample_i = buf_rd_data[31:24];
  assign sample_q = buf_rd_data[15:8];
  assign negated_i = (sample_i == 8'h80) ? 8'h7F : 8'(-sample_i);
  assign negated_q = (sample_q == 8'h80) ? 8'h7F : 8'(-sample_q);

  // Derotate by the sample index modulo 4
  always_comb begin
    case (data_phase)
      2'd0: begin
        rotated_i = sample_i;
        rotated_q = sample_q;
      end
      2'd1: begin
        rotated_i = sample_q;
        rotated_q = negated_i;
      end
      2'd2: begin
        rotated_i = negated_i;
        rotated_q = negated_q;
      end
      default: begin
        rotated_i = negated_q;
        rotated_q = sample_i;
      end
    endcase
    if (data_zero) begin
      rotated_i = 8'd0;
      rotated_q = 8'd0;
    end
  end

  // Pick the window of largest energy, the earliest on a tie
  always_comb begin
    if (energy[0] >= energy[1] && energy[0] >= energy[2]) begin
      choice = 2'd0;
      energy_chosen = energy[0];
    end else if (energy[1] >= energy[2]) begin
      choice = 2'd1;
      energy_chosen = energy[1];
    end else begin
      choice = 2'd2;
      energy_chosen = energy[2];
    end
  end

  // Scale the chosen correlations into taps
  for (genvar k = 0; k < 5; k++) begin : g_tap
    logic [12:0] chosen_i;
    logic [12:0] chosen_q;

    always_comb begin
      case (window)
        2'd0: begin
          chosen_i = correlation_i[k];
          chosen_q = correlation_q[k];
        end
        2'd1: begin
          chosen_i = correlation_i[k + 1];
          chosen_q = correlation_q[k + 1];
        end
        default: begin
          chosen_i = correlation_i[k + 2];
          chosen_q = correlation_q[k + 2];
        end
      endcase
      case (chosen_i[12:11])
        2'b01:   tap_i[k] = 8'h7F;
        2'b10:   tap_i[k] = 8'h80;
        default: tap_i[k] = chosen_i[11:4];
      endcase
      case (chosen_q[12:11])
        2'b01:   tap_q[k] = 8'h7F;
        2'b10:   tap_q[k] = 8'h80;
        default: tap_q[k] = chosen_q[11:4];
      endcase
    end
  end

  // Form reference entry r(e) for e = table_index
  always_comb begin
    entry_i = 11'(signed'(tap_i[0]));
    entry_q = 11'(signed'(tap_q[0]));
    for (int k = 1; k < 5; k++) begin
      if (table_index[4 - k]) begin
        entry_i = entry_i - 11'(signed'(tap_i[k]));
        entry_q = entry_q - 11'(signed'(tap_q[k]));
      end else begin
        entry_i = entry_i + 11'(signed'(tap_i[k]));
        entry_q = entry_q + 11'(signed'(tap_q[k]));
      end
    end
  end

  // Sequence the burst
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sequence_code <= '0;
      buf_rd_en <= 1'b0;
      buf_rd_addr <= '0;
      read_train <= 1'b0;
      read_stream <= 1'b0;
      read_count <= '0;
      choose_valid <= 1'b0;
      table_busy <= 1'b0;
      table_index <= '0;
      window <= '0;
      peak <= '0;
    end else if (abort) begin
      busy <= 1'b0;
      buf_rd_en <= 1'b0;
      read_train <= 1'b0;
      read_stream <= 1'b0;
      choose_valid <= 1'b0;
      table_busy <= 1'b0;
    end else begin
      choose_valid <= energy_valid && energy_lag == 3'd6;

      // Go idle after the last symbol unless the next burst starts
      if (sym_last) begin
        busy <= 1'b0;
      end

      // Read the training window
      if (start) begin
        busy <= 1'b1;
        sequence_code <= tsc;
        buf_rd_en <= 1'b1;
        buf_rd_addr <= TRAIN_FIRST;
        read_train <= 1'b1;
      end else if (read_train) begin
        buf_rd_addr <= buf_rd_addr + 8'd1;
        if (buf_rd_addr == TRAIN_LAST) begin
          buf_rd_en <= 1'b0;
          read_train <= 1'b0;
        end
      end

      // Choose the window and hold its peak
      if (choose_valid) begin
        table_busy <= 1'b1;
        table_index <= '0;
        window <= choice;
        peak <= (energy_chosen[14:12] != 3'd0) ? 8'hFF : energy_chosen[11:4];
      end

      // Step through the reference table
      if (table_busy) begin
        table_index <= table_index + 4'd1;
        if (table_index == 4'd15) begin
          table_busy <= 1'b0;
        end
      end

      // Stream samples w0 to w0 + 151 so that step 0 meets the finished table
      if (table_busy && table_index == STREAM_LEAD) begin
        buf_rd_en <= 1'b1;
        buf_rd_addr <= {6'd0, window};
        read_stream <= 1'b1;
        read_count <= '0;
      end else if (read_stream) begin
        buf_rd_addr <= buf_rd_addr + 8'd1;
        read_count <= read_count + 8'd1;
        if (read_count == STREAM_LAST) begin
          buf_rd_en <= 1'b0;
          read_stream <= 1'b0;
        end
      end

    end
  end

  // Track reads through the buffer latency
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_train <= 1'b0;
      issue_last <= 1'b0;
      issue_zero <= 1'b0;
      issue_phase <= '0;
      data_valid <= 1'b0;
      data_train <= 1'b0;
      data_last <= 1'b0;
      data_zero <= 1'b0;
      data_phase <= '0;
    end else begin
      issue_valid <= buf_rd_en & ~abort;
      issue_train <= read_train;
      issue_last <= (read_train && buf_rd_addr == TRAIN_LAST) || (read_stream && read_count == STREAM_LAST);
      issue_zero <= (buf_rd_addr == 8'd0);
      issue_phase <= 2'(buf_rd_addr - 8'd1);
      data_valid <= issue_valid & ~abort;
      data_train <= issue_train;
      data_last <= issue_last;
      data_zero <= issue_zero;
      data_phase <= issue_phase;
    end
  end

  // Register every derotated sample, training samples included
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      train_valid <= 1'b0;
      sym_valid <= 1'b0;
      sym_last <= 1'b0;
      sym_i <= '0;
      sym_q <= '0;
      buf_done <= 1'b0;
    end else begin
      train_valid <= data_valid & data_train & ~abort;
      sym_valid <= data_valid & ~data_train & ~abort;
      sym_last <= data_valid & ~data_train & data_last & ~abort;
      buf_done <= data_valid & ~data_train & data_last & ~abort;
      sym_i <= rotated_i;
      sym_q <= rotated_q;
    end
  end

  // Correlate the training window at lags -1 to 5
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      train_count <= '0;
      for (int lag = 0; lag < 7; lag++) begin
        correlation_i[lag] <= '0;
        correlation_q[lag] <= '0;
      end
    end else if (start) begin
      train_count <= '0;
      for (int lag = 0; lag < 7; lag++) begin
        correlation_i[lag] <= '0;
        correlation_q[lag] <= '0;
      end
    end else if (train_valid) begin
      train_count <= train_count + 5'd1;
      for (int lag = 0; lag < 7; lag++) begin
        if (train_count >= 5'(lag) && train_count <= 5'(lag + 15)) begin
          if (pattern[4'(train_count - 5'(lag))]) begin
            correlation_i[lag] <= correlation_i[lag] - 13'(signed'(sym_i));
            correlation_q[lag] <= correlation_q[lag] - 13'(signed'(sym_q));
          end else begin
            correlation_i[lag] <= correlation_i[lag] + 13'(signed'(sym_i));
            correlation_q[lag] <= correlation_q[lag] + 13'(signed'(sym_q));
          end
        end
      end
    end
  end

  // Select the lag that has just been completed
  always_comb begin
    lag_i = correlation_i[6];
    lag_q = correlation_q[6];
    for (int lag = 0; lag < 6; lag++) begin
      if (magnitude_lag == 3'(lag)) begin
        lag_i = correlation_i[lag];
        lag_q = correlation_q[lag];
      end
    end
  end

  // Take each lag's magnitude once its last sample is in
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_lag <= '0;
      magnitude <= '0;
      energy_valid <= 1'b0;
      energy_lag <= '0;
    end else begin
      magnitude_valid <= train_valid && train_count >= 5'd15 && !abort;
      magnitude_lag <= 3'(train_count - 5'd15);
      magnitude <= (lag_i[12] ? 13'(-lag_i) : lag_i) + (lag_q[12] ? 13'(-lag_q) : lag_q);
      energy_valid <= magnitude_valid & ~abort;
      energy_lag <= magnitude_lag;
    end
  end

  // Add each magnitude into the windows that hold its lag
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 3; w++) begin
        energy[w] <= '0;
      end
    end else if (start) begin
      for (int w = 0; w < 3; w++) begin
        energy[w] <= '0;
      end
    end else if (energy_valid) begin
      for (int w = 0; w < 3; w++) begin
        if (energy_lag >= 3'(w) && energy_lag <= 3'(w + 4)) begin
          energy[w] <= energy[w] + 15'(magnitude);
        end
      end
    end
  end

  // Write one table entry a cycle
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ref_i <= '0;
      ref_q <= '0;
    end else if (table_busy) begin
      for (int e = 0; e < 16; e++) begin
        if (table_index == 4'(e)) begin
          ref_i[11 * e +: 11] <= entry_i;
          ref_q[11 * e +: 11] <= entry_q;
        end
      end
    end
  end

endmodule
