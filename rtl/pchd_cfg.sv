// Configuration registers
module pchd_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clk_req,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,
  output logic        early,
  output logic [2:0]  tsc,
  output logic [15:0] page_thr,
  output logic [7:0]  erase_thr
);

  localparam logic [7:0] ADDR_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_TSC       = 8'h01;
  localparam logic [7:0] ADDR_PAGE_THR  = 8'h02;
  localparam logic [7:0] ADDR_ERASE_THR = 8'h03;

  logic gclk;

  // Open the shared gate on any write
  assign clk_req = wr_en;

  pchd_icg u_icg (
    .clk     (clk),
    .en      (clk_req),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      early <= 1'b1;
    end else if (wr_en && wr_addr == ADDR_CTRL) begin
      early <= wr_data[0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tsc <= 3'd0;
    end else if (wr_en && wr_addr == ADDR_TSC) begin
      tsc <= wr_data[2:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      page_thr <= 16'hFFFF;
    end else if (wr_en && wr_addr == ADDR_PAGE_THR) begin
      page_thr <= wr_data;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      erase_thr <= 8'd0;
    end else if (wr_en && wr_addr == ADDR_ERASE_THR) begin
      erase_thr <= wr_data[7:0];
    end
  end

endmodule
