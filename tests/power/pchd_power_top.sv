// Activity recording around the testbench
`timescale 1ns / 1ps
module pchd_power_top;

  pchd_tb bench ();

  real   load_start_ns = -1.0;
  real   load_end_ns = -1.0;
  real   from_ns = 0.0;
  real   to_ns = 0.0;
  string path;

  // Record the design's nets over a window, then stop, since the bench's own end
  // comes thousands of quiet cycles later
  initial begin
    if ($value$plusargs("activity=%s", path)) begin
      void'($value$plusargs("from_ns=%f", from_ns));
      if (!$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("power: no window for %s", path);
        $fatal(1, "missing window");
      end
      #(from_ns);
      $dumpfile(path);
      $dumpvars(1, bench.dut);
      $display("power: recording activity from %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $display("power: recording stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

  // Find the loaded window: the first word offered to the last output word taken
  always @(posedge bench.clk_fe) begin
    if (bench.smp_valid && load_start_ns < 0.0) begin
      load_start_ns = $realtime;
    end
  end

  always @(posedge bench.clk_core) begin
    if (bench.monitor_started && bench.blk_valid === 1'b1 && bench.blk_ready === 1'b1) begin
      load_end_ns = $realtime;
    end
  end

  final begin
    $display("FIGURE load_start_ns %0d", int'(load_start_ns));
    $display("FIGURE load_end_ns %0d", int'(load_end_ns));
  end

endmodule
