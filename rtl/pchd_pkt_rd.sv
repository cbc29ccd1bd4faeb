// Packet reader
module pchd_pkt_rd (
  input  logic        clk,
  input  logic        sync_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clk_req,
  input  logic        fe_clear,
  output logic        queue_ready,
  input  logic [1:0]  buf_full,
  output logic [1:0]  buf_free,
  output logic        bbuf0_rd_en,
  output logic [7:0]  bbuf0_rd_addr,
  input  logic [31:0] bbuf0_rd_data,
  output logic        bbuf1_rd_en,
  output logic [7:0]  bbuf1_rd_addr,
  input  logic [31:0] bbuf1_rd_data,
  input  logic        eq_rd_en,
  input  logic [7:0]  eq_rd_addr,
  output logic [31:0] eq_rd_data,
  input  logic        eq_buf_done,
  output logic        offer_valid,
  output logic [1:0]  offer_pos,
  output logic [7:0]  offer_tag,
  input  logic        offer_drop,
  input  logic        eq_start,
  output logic        cfg_wr_en,
  output logic [7:0]  cfg_wr_addr,
  output logic [15:0] cfg_wr_data
);

  localparam logic [3:0] KIND_BURST  = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd2;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    CONFIG,
    OFFER
  } state_t;

  logic        gclk;
  logic        gate_en;
  logic [1:0]  full_seen;
  state_t      state;
  logic        reading;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [3:0]  write_count;
  logic [1:0]  data_valid;
  logic [1:0]  data_last;
  logic [31:0] rd_data;
  logic        eq_held;
  logic        eq_buf;
  logic [1:0]  available;
  logic        next_ready;
  logic        release_read;
  logic [1:0]  release_mask;

  // Synchronize the full toggles
  // The synchronizers run on the free clock, because a new burst must open the gates above them.
  pchd_sync2 u_full_sync0 (
    .clk   (sync_clk),
    .rst_n (rst_n),
    .d     (buf_full[0]),
    .q     (full_seen[0])
  );

  pchd_sync2 u_full_sync1 (
    .clk   (sync_clk),
    .rst_n (rst_n),
    .d     (buf_full[1]),
    .q     (full_seen[1])
  );

  // A buffer is ours while its toggles differ, unless the equalizer holds it
  assign available[0] = (full_seen[0] != buf_free[0]) & ~(eq_held & ~eq_buf);
  assign available[1] = (full_seen[1] != buf_free[1]) & ~(eq_held & eq_buf);
  assign next_ready   = available[reading];

  // Clock only while there is a buffer, a packet or a clear to work on
  assign gate_en = fe_clear | ~queue_ready | (state != IDLE) | next_ready | eq_buf_done | cfg_wr_en;

  // Request the trunk clock for every edge of this gate
  assign clk_req = gate_en;

  pchd_icg u_icg (
    .clk     (clk),
    .en      (clk_req),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Select the buffer of each reader
  assign bbuf0_rd_en   = (eq_held & ~eq_buf) ? eq_rd_en : (rd_en & ~reading);
  assign bbuf0_rd_addr = (eq_held & ~eq_buf) ? eq_rd_addr : rd_addr;
  assign bbuf1_rd_en   = (eq_held & eq_buf) ? eq_rd_en : (rd_en & reading);
  assign bbuf1_rd_addr = (eq_held & eq_buf) ? eq_rd_addr : rd_addr;
  assign eq_rd_data    = eq_buf ? bbuf1_rd_data : bbuf0_rd_data;
  assign rd_data       = reading ? bbuf1_rd_data : bbuf0_rd_data;

  // Release a buffer after its packet is used
  assign release_read = ((state == HEADER) && data_valid[1] && (rd_data[31:28] != KIND_BURST) &&
                         ((rd_data[31:28] != KIND_CONFIG) || (rd_data[3:0] == 4'd0))) ||
                        ((state == CONFIG) && data_last[1]) ||
                        ((state == OFFER) && offer_drop);

  always_comb begin
    release_mask = '0;
    if (release_read) begin
      release_mask[reading] = 1'b1;
    end
    if (eq_held && eq_buf_done) begin
      release_mask[eq_buf] = 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_ready <= 1'b0;
    end else begin
      queue_ready <= ~fe_clear;
    end
  end

  // Step through header, writes and offer
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      reading     <= 1'b0;
      rd_en       <= 1'b0;
      rd_addr     <= '0;
      write_count <= '0;
      buf_free    <= '0;
      eq_held     <= 1'b0;
      eq_buf      <= 1'b0;
      offer_valid <= 1'b0;
      offer_pos   <= '0;
      offer_tag   <= '0;
    end else if (fe_clear) begin
      state       <= IDLE;
      reading     <= 1'b0;
      rd_en       <= 1'b0;
      buf_free    <= '0;
      eq_held     <= 1'b0;
      eq_buf      <= 1'b0;
      offer_valid <= 1'b0;
    end else begin
      buf_free <= buf_free ^ release_mask;
      if (eq_held && eq_buf_done) begin
        eq_held <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (next_ready) begin
            state   <= HEADER;
            rd_en   <= 1'b1;
            rd_addr <= 8'd0;
          end
        end
        HEADER: begin
          rd_en <= 1'b0;
          if (data_valid[1]) begin
            if (rd_data[31:28] == KIND_BURST) begin
              state       <= OFFER;
              offer_valid <= 1'b1;
              offer_pos   <= rd_data[25:24];
              offer_tag   <= rd_data[23:16];
            end else if ((rd_data[31:28] == KIND_CONFIG) && (rd_data[3:0] != 4'd0)) begin
              state       <= CONFIG;
              rd_en       <= 1'b1;
              rd_addr     <= 8'd1;
              write_count <= rd_data[3:0];
            end else begin
              state   <= IDLE;
              reading <= ~reading;
            end
          end
        end
        CONFIG: begin
          if (rd_addr[3:0] == write_count) begin
            rd_en <= 1'b0;
          end else begin
            rd_addr <= rd_addr + 8'd1;
          end
          if (data_last[1]) begin
            state   <= IDLE;
            reading <= ~reading;
          end
        end
        OFFER: begin
          if (eq_start) begin
            state       <= IDLE;
            offer_valid <= 1'b0;
            eq_held     <= 1'b1;
            eq_buf      <= reading;
            reading     <= ~reading;
          end else if (offer_drop) begin
            state       <= IDLE;
            offer_valid <= 1'b0;
            reading     <= ~reading;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Follow reads through the two-cycle buffer latency
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
      data_last  <= '0;
    end else if (fe_clear) begin
      data_valid <= '0;
      data_last  <= '0;
    end else begin
      data_valid[0] <= rd_en;
      data_last[0]  <= rd_en & (state == CONFIG) & (rd_addr[3:0] == write_count);
      data_valid[1] <= data_valid[0];
      data_last[1]  <= data_last[0];
    end
  end

  // Apply configuration writes, one a cycle
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr_en   <= 1'b0;
      cfg_wr_addr <= '0;
      cfg_wr_data <= '0;
    end else begin
      cfg_wr_en <= ~fe_clear & (state == CONFIG) & data_valid[1];
      if ((state == CONFIG) && data_valid[1]) begin
        cfg_wr_addr <= rd_data[31:24];
        cfg_wr_data <= rd_data[15:0];
      end
    end
  end

endmodule
