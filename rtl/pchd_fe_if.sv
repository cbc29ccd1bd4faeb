// Front-end interface
module pchd_fe_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [33:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_ready,
  output logic [1:0]  buf_full,
  input  logic [1:0]  buf_free,
  output logic [1:0]  buf_wr_en,
  output logic [7:0]  buf_wr_addr,
  output logic [31:0] buf_wr_data
);

  localparam logic [3:0] KIND_BURST  = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd2;
  localparam logic [7:0] BURST_LAST  = 8'd156;

  logic        gclk;
  logic        take;
  logic        word_valid;
  logic [33:0] word;
  logic [1:0]  free_seen;
  logic        open;
  logic        current;
  logic [7:0]  count;
  logic [7:0]  last_index;
  logic        header;
  logic        last_mark;
  logic        known_kind;
  logic [7:0]  header_last;
  logic [7:0]  word_index;
  logic        in_packet;
  logic        at_end;
  logic        complete;
  logic        open_next;
  logic        current_next;
  logic [1:0]  full_next;
  logic [1:0]  owned;

  // Synchronize the free toggles
  pchd_sync2 u_free_sync0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (buf_free[0]),
    .q     (free_seen[0])
  );

  pchd_sync2 u_free_sync1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (buf_free[1]),
    .q     (free_seen[1])
  );

  // Register the sample port
  assign take = smp_valid & smp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (take) begin
      word <= smp_data;
    end
  end

  // Decode the registered word
  assign header      = word[33];
  assign last_mark   = word[32];
  assign known_kind  = (word[31:28] == KIND_BURST) || (word[31:28] == KIND_CONFIG);
  assign header_last = (word[31:28] == KIND_BURST) ? BURST_LAST : {4'd0, word[3:0]};
  assign word_index  = header ? 8'd0 : count;
  assign in_packet   = header ? known_kind : open;
  assign at_end      = (word_index == (header ? header_last : last_index));
  assign complete    = word_valid & in_packet & last_mark & at_end;

  // Frame packets and hand complete ones over
  always_comb begin
    open_next    = open;
    current_next = current;
    full_next    = buf_full;
    if (word_valid) begin
      open_next = in_packet & ~last_mark & ~at_end;
      if (complete) begin
        full_next[current] = ~buf_full[current];
        current_next       = ~current;
      end
    end
  end

  // Clock the framing registers only while a word is in hand
  pchd_icg u_icg (
    .clk     (clk),
    .en      (word_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      open     <= 1'b0;
      current  <= 1'b0;
      buf_full <= '0;
    end else begin
      open     <= open_next;
      current  <= current_next;
      buf_full <= full_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      last_index <= '0;
    end else if (header) begin
      count      <= 8'd1;
      last_index <= header_last;
    end else if (open) begin
      count <= count + 8'd1;
    end
  end

  // Write the word into the current buffer
  assign buf_wr_en[0] = word_valid & in_packet & ~current;
  assign buf_wr_en[1] = word_valid & in_packet & current;
  assign buf_wr_addr  = word_index;
  assign buf_wr_data  = word[31:0];

  // Offer a word only when the buffer it would go to is ours
  // The word taken on this edge may complete its packet, so the buffer after it must
  // also be free when it carries a last mark.
  assign owned[0] = (full_next[0] == free_seen[0]);
  assign owned[1] = (full_next[1] == free_seen[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= owned[current_next] & (~(take & smp_data[32]) | owned[~current_next]);
    end
  end

endmodule
