// One register that drives two outputs, with an output delay on only one of them, so that
// the placement gate on unconstrained endpoints sees exactly one: the port q_free.
module one_unconstrained (clk, rst_n, d, q_timed, q_free);
  input clk;
  input rst_n;
  input d;
  output q_timed;
  output q_free;
  wire q_n;

  sg13g2_dfrbp_1 state (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(q_timed), .Q_N(q_n));
  sg13g2_buf_1 free_driver (.A(q_timed), .X(q_free));
endmodule
