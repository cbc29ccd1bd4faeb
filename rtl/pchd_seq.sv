// Sequencer
module pchd_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clk_req,
  input  logic        fe_clear,
  input  logic        offer_valid,
  input  logic [1:0]  offer_pos,
  input  logic [7:0]  offer_tag,
  output logic        offer_drop,
  input  logic        cfg_early,
  output logic        eq_start,
  output logic [1:0]  eq_pos,
  output logic        eq_half,
  input  logic        eq_done,
  input  logic [7:0]  eq_peak,
  output logic        rd_start,
  output logic [3:0]  rd_mask,
  output logic        rd_half,
  input  logic        fwd_done,
  output logic        tb_start,
  input  logic        tb_done,
  input  logic        tb_pass,
  input  logic        res_sending,
  output logic        rec_load,
  output logic        rec_send,
  output logic        rec_release,
  output logic [31:0] rec_status,
  output logic [31:0] rec_peaks,
  output logic [1:0]  rec_pos,
  output logic        stop_set,
  output logic        stop_clear
);

  typedef enum logic [1:0] {
    ATT_IDLE,
    ATT_FWD,
    ATT_WAIT,
    ATT_TB
  } phase_t;

  logic             gclk;
  logic             gate_en;

  // Block contexts, one per bank half
  logic             cur_valid;
  logic             cur_slot;
  logic [1:0][7:0]  tag;
  logic [1:0]       early;
  logic [1:0][3:0]  taken;
  logic [1:0][3:0]  used;
  logic [1:0][3:0]  last_mask;
  logic [1:0]       attempted;
  logic [1:0]       closed;
  logic [1:0]       ended;
  logic [1:0]       due;
  logic [1:0][3:0][7:0] peak;
  logic [1:0][7:0]  eq_max;

  // Burst in hand and equalization
  logic             pending;
  logic [1:0]       pending_pos;
  logic             eq_busy;
  logic [7:0]       eq_count;

  // Attempt in flight
  phase_t           att_phase;
  logic             att_slot;
  logic [3:0]       att_mask;
  logic [9:0]       att_count;
  logic [7:0]       att_eq_max;

  logic             new_slot;
  logic             att_active;
  logic             att_end;
  logic             passed;
  logic             closing;
  logic             eq_end;
  logic             offer_new;
  logic             offer_seen;
  logic [1:0]       offer_seen_pos;
  logic [7:0]       offer_seen_tag;
  logic             same_tag;
  logic             other_busy;
  logic             take_same;
  logic             take_new;
  logic [3:0]       below_pos;
  logic             not_above;
  logic             drop_same;
  logic             drop_pending;
  logic             pick;
  logic             att_go;
  logic             eq_go;
  logic             early_trigger;
  logic             trigger;
  logic             att_current;
  logic             final_due;
  logic             release_held;
  logic [7:0]       eq_total;
  logic [1:0]       due_set;
  logic [1:0]       due_clear;

  // Clock only while a burst, an equalization, an attempt or an output is pending
  assign gate_en = offer_valid | offer_seen | pending | eq_busy | (att_phase != ATT_IDLE) | (|due) | fe_clear |
                   eq_start | rd_start | tb_start | offer_drop | rec_load | rec_release |
                   stop_set | stop_clear;

  // Request the trunk clock for every edge of this gate
  assign clk_req = gate_en;

  pchd_icg u_icg (
    .clk     (clk),
    .en      (clk_req),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Attempt end and its outcome
  assign att_active = (att_phase != ATT_IDLE);
  assign att_end    = (att_phase == ATT_TB) & tb_done;

  // Keep the pass a single gate on the Fire result
  assign passed  = tb_pass;
  assign closing = passed | att_mask[3];

  // Register the packet reader's offer
  // The packet reader sits at the west edge and the sequencer in the east, so the offer crosses
  // the die in a cycle of its own. The copy is cleared with the answer, because the packet
  // reader withdraws the offer only on the cycle after it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      offer_seen     <= 1'b0;
      offer_seen_pos <= '0;
      offer_seen_tag <= '0;
    end else begin
      offer_seen     <= offer_valid & ~eq_start & ~offer_drop;
      offer_seen_pos <= offer_pos;
      offer_seen_tag <= offer_tag;
    end
  end

  // Take a burst from the packet reader
  assign new_slot   = ~cur_slot;
  assign offer_new  = offer_seen & ~pending & ~eq_start & ~offer_drop & ~fe_clear;
  assign same_tag   = cur_valid & (offer_seen_tag == tag[cur_slot]);
  assign other_busy = due[new_slot] | (att_active & (att_slot == new_slot));
  assign take_same  = offer_new & same_tag;

  // A new block waits for the equalizer and for its half to be released
  assign take_new = offer_new & ~same_tag & ~eq_busy & ~other_busy & ~att_end;

  assign below_pos    = (4'd1 << offer_seen_pos) - 4'd1;
  assign not_above    = |(taken[cur_slot] & ~below_pos);
  assign drop_same    = take_same & (closed[cur_slot] | not_above);
  assign drop_pending = pending & closed[cur_slot] & ~fe_clear;

  // Pick the oldest due attempt
  assign pick   = due[new_slot] ? new_slot : cur_slot;
  assign att_go = ~att_active & due[pick] & ~(eq_busy & used[pick][eq_pos]) & ~(eq_busy & eq_done);

  // Start an equalization away from banks that a forward pass reads
  assign eq_go = pending & ~eq_busy & ~fe_clear & ~closed[cur_slot] &
                 ~(att_end & closing & (att_slot == cur_slot)) &
                 ~((att_phase == ATT_FWD) & att_mask[pending_pos]) &
                 ~(att_go & used[pick][pending_pos]);

  // Finish an equalization
  assign eq_end   = eq_busy & eq_done & ~fe_clear;
  assign eq_total = (eq_count == 8'hFF) ? 8'hFF : eq_count + 8'd1;

  // Keep the early trigger a single gate
  assign early_trigger = early[cur_slot] & ((eq_pos == 2'd1) | (eq_pos == 2'd2));
  assign trigger       = early_trigger | (eq_pos == 2'd3);

  // End the current block when a new one starts
  assign att_current  = att_active & (att_slot == cur_slot);
  assign final_due    = ~closed[cur_slot] & ~due[cur_slot] &
                        (~attempted[cur_slot] | (last_mask[cur_slot] != used[cur_slot]));
  assign release_held = ~closed[cur_slot] & ~final_due & ~due[cur_slot] & ~att_current;

  // Set and clear the due attempts
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      due_set[i]   = (eq_end & trigger & ~closed[i] & (cur_slot == i[0])) |
                     (take_new & cur_valid & final_due & (cur_slot == i[0]));
      due_clear[i] = (att_go & (pick == i[0])) |
                     (att_end & closing & (att_slot == i[0])) |
                     (take_new & (new_slot == i[0]));
    end
  end

  // Track blocks
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_slot  <= 1'b1;
      tag       <= '0;
      early     <= '0;
      taken     <= '0;
      used      <= '0;
      last_mask <= '0;
      attempted <= '0;
      closed    <= '0;
      ended     <= '0;
      due       <= '0;
    end else begin
      due <= (due | due_set) & ~due_clear;
      if (take_new) begin
        cur_valid           <= 1'b1;
        cur_slot            <= new_slot;
        tag[new_slot]       <= offer_seen_tag;
        early[new_slot]     <= cfg_early;
        taken[new_slot]     <= 4'd1 << offer_seen_pos;
        used[new_slot]      <= '0;
        last_mask[new_slot] <= '0;
        attempted[new_slot] <= 1'b0;
        closed[new_slot]    <= 1'b0;
        ended[new_slot]     <= 1'b0;
        if (cur_valid) begin
          ended[cur_slot] <= 1'b1;
        end
      end
      if (take_same && !drop_same) begin
        taken[cur_slot][offer_seen_pos] <= 1'b1;
      end
      // Set the burst's use bit in the received mask
      if (eq_end) begin
        used[cur_slot][eq_pos] <= 1'b1;
      end
      if (att_go) begin
        attempted[pick] <= 1'b1;
        last_mask[pick] <= used[pick];
      end
      if (att_end && closing) begin
        closed[att_slot] <= 1'b1;
      end
    end
  end

  // Keep each burst's peak and the block's longest equalization
  // An attempt uses every burst equalized before it starts, so the block's running maximum
  // at that moment is the maximum over the attempt's bursts.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      peak   <= '0;
      eq_max <= '0;
    end else if (take_new) begin
      eq_max[new_slot] <= '0;
    end else if (eq_end) begin
      peak[cur_slot][eq_pos] <= eq_peak;
      if (eq_total > eq_max[cur_slot]) begin
        eq_max[cur_slot] <= eq_total;
      end
    end
  end

  // Hand bursts to the equalizer or drop them
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      pending_pos <= '0;
      offer_drop  <= 1'b0;
      eq_start    <= 1'b0;
      eq_busy     <= 1'b0;
      eq_pos      <= '0;
      eq_count    <= '0;
    end else begin
      offer_drop <= drop_same | drop_pending;
      eq_start   <= eq_go;
      if (fe_clear || eq_go || drop_pending) begin
        pending <= 1'b0;
      end else if (take_new || (take_same && !drop_same)) begin
        pending     <= 1'b1;
        pending_pos <= offer_seen_pos;
      end
      if (fe_clear || eq_end) begin
        eq_busy <= 1'b0;
      end else if (eq_go) begin
        eq_busy <= 1'b1;
        eq_pos  <= pending_pos;
      end
      if (eq_go) begin
        eq_count <= '0;
      end else if (eq_busy && !eq_start && eq_count != 8'hFF) begin
        eq_count <= eq_count + 8'd1;
      end
    end
  end

  assign eq_half = cur_slot;

  // Run attempts one at a time
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      att_phase  <= ATT_IDLE;
      att_slot   <= 1'b0;
      att_mask   <= '0;
      att_count  <= '0;
      att_eq_max <= '0;
      rd_start   <= 1'b0;
      tb_start   <= 1'b0;
    end else begin
      rd_start <= att_go;
      tb_start <= 1'b0;
      case (att_phase)
        ATT_IDLE: begin
          if (att_go) begin
            att_phase  <= ATT_FWD;
            att_slot   <= pick;
            att_mask   <= used[pick];
            att_count  <= '0;
            att_eq_max <= eq_max[pick];
          end
        end
        ATT_FWD: begin
          if (fwd_done) begin
            att_phase <= ATT_WAIT;
          end
          if (!rd_start && att_count != 10'h3FF) begin
            att_count <= att_count + 10'd1;
          end
        end
        ATT_WAIT: begin
          if (!res_sending && !rec_load && !rec_release) begin
            att_phase <= ATT_TB;
            tb_start  <= 1'b1;
          end
        end
        ATT_TB: begin
          if (tb_done) begin
            att_phase <= ATT_IDLE;
          end
          if (att_count != 10'h3FF) begin
            att_count <= att_count + 10'd1;
          end
        end
        default: begin
          att_phase <= ATT_IDLE;
        end
      endcase
    end
  end

  assign rd_mask = att_mask;
  assign rd_half = att_slot;

  // Write the record and drive the radio control at the attempt end
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rec_load    <= 1'b0;
      rec_send    <= 1'b0;
      rec_release <= 1'b0;
      stop_set    <= 1'b0;
      stop_clear  <= 1'b0;
    end else begin
      rec_load    <= att_end;
      rec_release <= take_new & cur_valid & release_held;
      stop_set    <= att_end & passed & cur_valid & (att_slot == cur_slot);
      stop_clear  <= take_new;
      if (att_end) begin
        rec_send <= closing | (ended[att_slot] & ~due[att_slot]);
      end
    end
  end

  // Read the record fields from the attempt registers in the cycle of rec_load
  // They hold until the next attempt starts, which is at the end of that cycle at the earliest.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rec_peaks[8*p +: 8] = att_mask[p] ? peak[att_slot][p] : 8'd0;
    end
  end

  assign rec_status = {tag[att_slot], att_mask, passed, 1'b0, att_eq_max, att_count};
  assign rec_pos    = att_mask[3] ? 2'd3 : att_mask[2] ? 2'd2 : att_mask[1] ? 2'd1 : 2'd0;

endmodule
