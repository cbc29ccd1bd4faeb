// Paging-channel decoder testbench
module pchd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORD_CAPACITY = 131072;
  localparam int RECORD_CAPACITY = 4096;
  localparam int ATTEMPT_CAPACITY = 8192;
  localparam int REPLAY_ROOM = 64;
  localparam int RECORD_WORDS = 9;
  localparam int DECODED_LINES = 8;
  localparam int BURST_WORDS = 157;
  localparam real FE_PERIOD_NS = 38.461;
  localparam real FE_PHASE_NS = 3.217;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real IDLE_NS = 50000.0;
  localparam real TIME_LIMIT_NS = 20.0e6;
  localparam int READY_LIMIT = 12;
  localparam int EQUALIZE_LIMIT = 250;
  localparam int ATTEMPT_LIMIT = 800;
  localparam int TRELLIS_STEPS = 152;
  localparam int DECODER_STEPS = 228;
  localparam int LATENCY_LIMIT = 1200;
  localparam int STOP_WINDOW = 3;
  localparam int STOP_RELEASE_LIMIT = 2000;
  localparam int QUIET_CYCLES = 3000;
  localparam int STALL_LIMIT = 100000;
  localparam int ERROR_LIMIT = 20;
  localparam int CUT_WORD = 4;
  localparam int CLOSE_RELEASE_WORD = 100;
  localparam int CLOSE_SWEEP_FIRST = 56;
  localparam int CLOSE_SWEEP_LAST = 82;
  localparam logic [7:0] CLOSE_TAG_BASE = 8'h80;

  // Ports of the design
  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fe_rst_n = 1'b1;
  logic [33:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  wire         smp_ready;
  wire  [31:0] blk_data;
  wire         blk_valid;
  logic        blk_ready = 1'b0;
  wire  [3:0]  rf_ctrl;
  wire  [7:0]  scan_out;

  pchd dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .clk_fe     (clk_fe),
    .fe_rst_n   (fe_rst_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .blk_data   (blk_data),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .rf_ctrl    (rf_ctrl),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Case files
  string       test_name = "workload";
  real         core_period_ns = 7.299;
  logic [47:0] stimulus [WORD_CAPACITY];
  logic [31:0] expected_record [(RECORD_CAPACITY + REPLAY_ROOM) * RECORD_WORDS];
  logic [15:0] expected_attempt [ATTEMPT_CAPACITY + REPLAY_ROOM];
  logic [31:0] decoded [ATTEMPT_CAPACITY * DECODED_LINES];
  logic [31:0] case_count [3];
  int          word_total;
  int          record_file_total;
  int          attempt_file_total;
  int          record_expected_total;
  int          attempt_expected_total;

  // Run options chosen by the case name
  bit stall_run;
  bit cut_run;
  bit replay_run;
  bit workload_run;
  bit idle_run;
  bit hold_run;
  bit pulse_run;

  // Receiver held back outside the back-pressure run
  bit   ready_hold = 1'b0;
  bit   ready_held = 1'b0;
  int   release_delay = 0;
  event release_request;

  // Packet framing as the front end sees it
  typedef struct packed {
    logic [1:0] kind;
    logic [8:0] length;
    logic [8:0] target;
    logic [7:0] tag;
    logic [1:0] position;
  } frame_t;

  localparam logic [1:0] FRAME_NONE = 2'd0;
  localparam logic [1:0] FRAME_BURST = 2'd1;
  localparam logic [1:0] FRAME_CONFIG = 2'd2;
  localparam logic [1:0] FRAME_DROP = 2'd3;

  // Bench state
  int       error_count = 0;
  bit       monitor_started = 1'b0;
  bit       reset_applied = 1'b0;
  bit       concluded = 1'b0;
  int       core_cycle = 0;
  int       progress_cycle = 0;
  logic     fe_ready_sample = 1'b0;
  logic     valid_sample = 1'b0;
  logic [31:0] data_sample = '0;
  logic [3:0]  rf_sample = '0;

  bit       ready_wait_active = 1'b0;
  int       ready_wait_count = 0;
  bit       ready_seen_high = 1'b0;
  int       ready_wait_max = 0;
  int       input_stall_cycles = 0;
  int       words_taken = 0;
  int       first_take_cycle = -1;
  int       last_result_cycle = 0;
  int       core_reset_count = 0;
  int       fe_reset_count = 0;

  frame_t   port_frame = '0;
  bit       port_block_valid = 1'b0;
  logic [7:0] port_block_tag = '0;
  int       port_highest = -1;
  bit       port_burst_valid [4];
  int       port_burst_cycle [4];

  logic [31:0] record_buffer [RECORD_WORDS];
  int       record_word_index = 0;
  int       records_seen = 0;
  int       records_checked = 0;
  bit       hold_pending = 1'b0;
  logic [31:0] hold_data = '0;
  int       max_equalize = 0;
  int       max_decode = 0;
  int       record_search_start = 0;
  int       block_first_attempt = 0;
  int       block_end_attempt = 0;

  int       attempts_seen = 0;
  bit       pulse_prev = 1'b0;
  bit       stop_prev = 1'b0;
  logic [1:0] position_held = '0;
  bit       window_open = 1'b0;
  int       window_attempt = -1;
  int       window_cycle = 0;
  bit       window_rise = 1'b0;
  bit       window_abort = 1'b0;
  bit       rise_pending = 1'b0;
  int       rise_cycle = 0;
  logic [7:0] stop_tag = '0;
  bit       other_tag_seen = 1'b0;
  int       other_tag_cycle = 0;
  bit       release_reported = 1'b0;
  int       max_latency = -1;
  int       latency_count = 0;
  int       quiet_passes = 0;

  bit       cut_armed = 1'b0;
  logic [7:0] cut_tag = '0;
  logic [7:0] stream_tag = '0;
  bit       cut_pending = 1'b0;
  int       cut_done = 0;
  event     cut_request;

  bit       replay_active = 1'b0;
  logic [7:0] abort_tag = '0;
  int       abort_attempts = 0;
  int       abort_records = 0;

  // Reporting
  function automatic void conclude();
    if (concluded) return;
    concluded = 1'b1;
    if (records_checked > 0) begin
      $display("FIGURE equalize_cycles %0d", max_equalize);
      $display("FIGURE decode_cycles %0d", max_decode);
    end
    if (!stall_run && latency_count > 0) $display("FIGURE decode_latency %0d", max_latency);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in case %s", error_count, test_name);
      $error("pchd_tb: case %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      $display("pchd_tb: stopping after %0d errors", ERROR_LIMIT);
      conclude();
    end
  endfunction

  // Framing of one word taken at the sample port
  function automatic frame_t frame_next(input frame_t state, input logic [33:0] data, output logic [1:0] done);
    frame_t next;
    next = state;
    done = FRAME_NONE;
    if (data[33]) begin
      next.length = 9'd1;
      next.tag = data[23:16];
      next.position = data[25:24];
      if (data[31:28] == 4'd1) begin
        next.kind = FRAME_BURST;
        next.target = 9'(BURST_WORDS);
      end else if (data[31:28] == 4'd2) begin
        next.kind = FRAME_CONFIG;
        next.target = 9'(data[3:0]) + 9'd1;
      end else begin
        next.kind = FRAME_DROP;
        next.target = 9'd0;
      end
    end else if (state.kind != FRAME_NONE) begin
      next.length = state.length + 9'd1;
    end else begin
      return next;
    end
    if (next.kind == FRAME_DROP) begin
      if (data[32]) next.kind = FRAME_NONE;
    end else if (data[32]) begin
      if (next.length == next.target) done = next.kind;
      next.kind = FRAME_NONE;
    end else if (next.length == next.target) begin
      next.kind = FRAME_NONE;
    end
    return next;
  endfunction

  function automatic void clear_port_block();
    port_block_valid = 1'b0;
    port_highest = -1;
    for (int p = 0; p < 4; p++) port_burst_valid[p] = 1'b0;
  endfunction

  // Bursts and blocks taken at the port
  function automatic void track_word(input logic [33:0] data);
    logic [1:0] done;
    logic [7:0] tag;
    int position;
    port_frame = frame_next(port_frame, data, done);
    if (done != FRAME_BURST) return;
    tag = port_frame.tag;
    position = int'(port_frame.position);
    if (!port_block_valid || tag != port_block_tag) begin
      clear_port_block();
      port_block_valid = 1'b1;
      port_block_tag = tag;
    end
    if (position > port_highest) begin
      port_highest = position;
      port_burst_valid[position] = 1'b1;
      port_burst_cycle[position] = core_cycle;
    end
    if (stop_prev && tag != stop_tag && !other_tag_seen) begin
      other_tag_seen = 1'b1;
      other_tag_cycle = core_cycle;
    end
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.299;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(FE_PHASE_NS);
    forever begin
      clk_fe = ~clk_fe;
      #(FE_PERIOD_NS / 2.0);
    end
  end

  // Sample outputs half a cycle ahead of the edge that uses them
  always @(negedge clk_fe or negedge core_rst_n or negedge fe_rst_n) begin
    if (!core_rst_n || !fe_rst_n) begin
      fe_ready_sample = 1'b0;
    end else begin
      fe_ready_sample = smp_ready;
    end
    if (monitor_started && $isunknown(smp_ready)) report_error("smp_ready is unknown");
  end

  always @(negedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_sample = 1'b0;
      rf_sample = '0;
    end else begin
      valid_sample = blk_valid;
      data_sample = blk_data;
      rf_sample = rf_ctrl;
    end
    if (monitor_started && ($isunknown(blk_valid) || $isunknown(blk_data) || $isunknown(rf_ctrl) || $isunknown(scan_out))) begin
      report_error($sformatf("unknown output: blk_valid %b blk_data %h rf_ctrl %b scan_out %b", blk_valid, blk_data, rf_ctrl, scan_out));
    end
  end

  // Sample port during and after resets
  always @(posedge clk_fe) begin
    if (!core_rst_n || !fe_rst_n) begin
      if (reset_applied && smp_ready !== 1'b0) report_error("smp_ready is high while a reset port is low");
    end else if (ready_wait_active) begin
      ready_wait_count++;
      if (fe_ready_sample) begin
        ready_wait_active = 1'b0;
        ready_seen_high = 1'b1;
        if (ready_wait_count > ready_wait_max) ready_wait_max = ready_wait_count;
      end else if (ready_wait_count > READY_LIMIT) begin
        report_error($sformatf("smp_ready still low %0d clk_fe cycles after the resets ended", ready_wait_count));
        ready_wait_active = 1'b0;
      end
    end else if (monitor_started) begin
      if (smp_valid && !fe_ready_sample) input_stall_cycles++;
      if (idle_run && ready_seen_high && !fe_ready_sample) report_error("smp_ready fell with no traffic");
    end
  end

  function automatic void resets_released();
    if (core_rst_n && fe_rst_n) begin
      ready_wait_active = 1'b1;
      ready_wait_count = 0;
    end
  endfunction

  // Core reset as the receiver sees it
  always @(negedge core_rst_n) begin
    if (monitor_started) begin
      if (record_word_index > 0) begin
        if (cut_pending && records_seen < record_expected_total) begin
          for (int w = 0; w < record_word_index; w++) begin
            if (!record_word_matches(w, record_buffer[w], records_seen)) begin
              report_error($sformatf("cut record %0d word %0d is %08h, expected %08h", records_seen, w,
                                     record_buffer[w], expected_record[records_seen * RECORD_WORDS + w]));
            end
          end
          $display("pchd_tb: record %0d cut after %0d words by a core reset and dropped", records_seen, record_word_index);
          records_seen++;
          cut_done++;
        end else begin
          report_error($sformatf("record %0d was being sent when the core reset came", records_seen));
          records_seen++;
        end
      end
      record_word_index = 0;
      cut_pending = 1'b0;
      hold_pending = 1'b0;
      close_window();
      pulse_prev = 1'b0;
      stop_prev = 1'b0;
      position_held = '0;
      rise_pending = 1'b0;
      other_tag_seen = 1'b0;
      port_frame = '0;
      clear_port_block();
      #0.01;
      if (smp_ready !== 1'b0 || blk_valid !== 1'b0 || rf_ctrl !== 4'd0) begin
        report_error($sformatf("outputs not low at once in a core reset: smp_ready %b blk_valid %b rf_ctrl %b",
                               smp_ready, blk_valid, rf_ctrl));
      end
    end
  end

  always @(negedge fe_rst_n) begin
    if (monitor_started) begin
      port_frame = '0;
      #0.01;
      if (smp_ready !== 1'b0) report_error("smp_ready not low at once in a clk_fe reset");
    end
  end

  // Result records
  function automatic bit record_word_matches(input int w, input logic [31:0] word, input int index);
    logic [31:0] expected;
    expected = expected_record[index * RECORD_WORDS + w];
    if (w == 0) return word[31:18] === expected[31:18];
    return word === expected;
  endfunction

  function automatic void check_cycle_fields(input int index, input logic [31:0] status);
    int equalize;
    int decode;
    equalize = int'(status[17:10]);
    decode = int'(status[9:0]);

    // Bound the counts below by one trellis step a cycle
    if (equalize < TRELLIS_STEPS || equalize >= EQUALIZE_LIMIT) begin
      report_error($sformatf("record %0d equalization count %0d outside %0d to %0d", index, equalize, TRELLIS_STEPS,
                             EQUALIZE_LIMIT - 1));
    end
    if (decode < 2 * DECODER_STEPS || decode >= ATTEMPT_LIMIT) begin
      report_error($sformatf("record %0d attempt count %0d outside %0d to %0d", index, decode, 2 * DECODER_STEPS,
                             ATTEMPT_LIMIT - 1));
    end
    if (equalize > max_equalize) max_equalize = equalize;
    if (decode > max_decode) max_decode = decode;
    records_checked++;
  endfunction

  function automatic void compare_record(input int index);
    for (int w = 0; w < RECORD_WORDS; w++) begin
      if (!record_word_matches(w, record_buffer[w], index)) begin
        report_error($sformatf("record %0d word %0d is %08h, expected %08h%s", index, w, record_buffer[w],
                               expected_record[index * RECORD_WORDS + w], w == 0 ? " (bits 17:0 not compared)" : ""));
      end
    end
  endfunction

  // Attempts of one block in the model's list, which keeps each block's attempts together
  function automatic void find_block_attempts(input logic [7:0] tag);
    int a;
    a = record_search_start;
    while (a < attempt_file_total && expected_attempt[a][15:8] != tag) a++;
    block_first_attempt = a;
    while (a < attempt_file_total && expected_attempt[a][15:8] == tag) a++;
    block_end_attempt = a;
    if (block_end_attempt > block_first_attempt) record_search_start = block_end_attempt;
  endfunction

  // Under back-pressure a due attempt can be replaced by a later one, so a block can end on other bursts than the model's
  function automatic void compare_stalled_record(input int index);
    logic [31:0] model_status;
    logic [3:0]  mask;
    logic [3:0]  model_mask;
    logic [7:0]  tag;
    int          found;
    logic [31:0] peaks;
    model_status = expected_record[index * RECORD_WORDS];
    tag = record_buffer[0][31:24];
    mask = record_buffer[0][23:20];
    model_mask = model_status[23:20];
    if (tag != model_status[31:24]) begin
      report_error($sformatf("record %0d has tag %02h, expected %02h", index, tag, model_status[31:24]));
      return;
    end
    if (mask == model_mask) begin
      compare_record(index);
      return;
    end
    found = -1;
    for (int a = block_first_attempt; a < block_end_attempt; a++) begin
      if (expected_attempt[a][7:4] == mask) found = a;
    end

    // Same bursts as an earlier model attempt of the block
    if (found >= 0) begin
      $display("pchd_tb: record %0d ended on bursts %b, as the model's attempt %0d", index, mask, found);
      if (record_buffer[0][19] !== decoded[found * DECODED_LINES + 7][0]) begin
        report_error($sformatf("record %0d pass bit %b, attempt %0d gives %b", index, record_buffer[0][19], found,
                               decoded[found * DECODED_LINES + 7][0]));
      end
      if (record_buffer[1] !== {16'd0, decoded[found * DECODED_LINES][15:0]}) begin
        report_error($sformatf("record %0d metric %08h, expected %04h", index, record_buffer[1], decoded[found * DECODED_LINES][15:0]));
      end
      for (int w = 3; w < RECORD_WORDS; w++) begin
        if (record_buffer[w] !== decoded[found * DECODED_LINES + w - 2]) begin
          report_error($sformatf("record %0d word %0d is %08h, expected %08h", index, w, record_buffer[w],
                                 decoded[found * DECODED_LINES + w - 2]));
        end
      end
    end else if (model_status[19]) begin
      // More bursts than the model's passing attempt, which must give the same data
      $display("pchd_tb: record %0d ended on bursts %b, after the model's pass on %b", index, mask, model_mask);
      if (record_buffer[0][19] !== 1'b1) report_error($sformatf("record %0d failed on bursts %b, the model passes on %b", index, mask, model_mask));
      for (int w = 3; w < RECORD_WORDS; w++) begin
        if (record_buffer[w] !== expected_record[index * RECORD_WORDS + w]) begin
          report_error($sformatf("record %0d word %0d is %08h, expected %08h", index, w, record_buffer[w],
                                 expected_record[index * RECORD_WORDS + w]));
        end
      end
    end else begin
      report_error($sformatf("record %0d (tag %02h) uses bursts %b, which no model attempt used", index, tag, mask));
      return;
    end

    // Peaks of the bursts that both used, and zero for a burst that neither used
    peaks = expected_record[index * RECORD_WORDS + 2];
    for (int p = 0; p < 4; p++) begin
      if (mask[p] && model_mask[p] && record_buffer[2][8 * p +: 8] !== peaks[8 * p +: 8]) begin
        report_error($sformatf("record %0d peak %0d is %02h, expected %02h", index, p, record_buffer[2][8 * p +: 8], peaks[8 * p +: 8]));
      end
      if (!mask[p] && record_buffer[2][8 * p +: 8] !== 8'd0) report_error($sformatf("record %0d peak %0d of an unused burst is set", index, p));
    end
  endfunction

  // The block whose only burst was aborted ends with an attempt on no bursts, which decodes all-zero soft values
  function automatic void check_abort_record();
    abort_records++;
    $display("pchd_tb: block %02h with the aborted burst sent status %08h", abort_tag, record_buffer[0]);
    if (abort_records > 1) report_error($sformatf("block %02h sent a second record", abort_tag));
    if (record_buffer[0][23:10] !== 14'd0 || record_buffer[0][9:0] < 10'(2 * DECODER_STEPS) ||
        record_buffer[0][9:0] >= 10'(ATTEMPT_LIMIT)) begin
      report_error($sformatf("record of block %02h has status %08h, expected no bursts, a failed check and an attempt count",
                             abort_tag, record_buffer[0]));
    end
    for (int w = 1; w < RECORD_WORDS; w++) begin
      if (record_buffer[w] !== 32'd0) report_error($sformatf("record of block %02h word %0d is %08h, expected 0", abort_tag, w, record_buffer[w]));
    end
  endfunction

  function automatic void finish_record();
    int index;
    index = records_seen;
    if (replay_active && record_buffer[0][31:24] == abort_tag) begin
      check_abort_record();
      return;
    end
    if (index >= record_expected_total) begin
      report_error($sformatf("extra record %0d with status %08h", index, record_buffer[0]));
      records_seen++;
      return;
    end
    if (record_buffer[0][18] !== 1'b0) report_error($sformatf("record %0d status bit 18 is set", index));
    if (record_buffer[1][31:16] !== 16'd0) report_error($sformatf("record %0d metric word %08h", index, record_buffer[1]));
    if (record_buffer[8][31:24] !== 8'd0) report_error($sformatf("record %0d last word %08h", index, record_buffer[8]));
    if (stall_run) begin
      find_block_attempts(expected_record[index * RECORD_WORDS][31:24]);
      compare_stalled_record(index);
    end else begin
      compare_record(index);
    end
    check_cycle_fields(index, record_buffer[0]);
    $display("pchd_tb: record %0d tag %02h bursts %b pass %b equalize %0d attempt %0d", index,
             record_buffer[0][31:24], record_buffer[0][23:20], record_buffer[0][19],
             record_buffer[0][17:10], record_buffer[0][9:0]);
    records_seen++;
  endfunction

  function automatic void take_result_word(input logic [31:0] word);
    progress_cycle = core_cycle;
    last_result_cycle = core_cycle;
    record_buffer[record_word_index] = word;
    record_word_index++;
    if (cut_armed && record_word_index == CUT_WORD && record_buffer[0][31:24] == cut_tag) begin
      cut_armed = 1'b0;
      cut_pending = 1'b1;
      -> cut_request;
    end
    if (record_word_index == RECORD_WORDS) begin
      finish_record();
      record_word_index = 0;
    end
  endfunction

  // Radio control
  function automatic void close_window();
    logic expected_rise;
    if (!window_open) return;
    window_open = 1'b0;
    if (window_attempt < 0) begin
      if (window_abort && window_rise) report_error("rf_ctrl[0] rose at the attempt of the block with the aborted burst");
      return;
    end
    expected_rise = expected_attempt[window_attempt][1];
    if (!stall_run) begin
      if (window_rise && !expected_rise) report_error($sformatf("rf_ctrl[0] rose at attempt %0d, which must not raise it", window_attempt));
      if (!window_rise && expected_rise) report_error($sformatf("rf_ctrl[0] did not rise at attempt %0d", window_attempt));
      if (expected_attempt[window_attempt][0] && !expected_rise && !window_rise) quiet_passes++;
    end
    if (window_rise) begin
      stop_tag = expected_attempt[window_attempt][15:8];
      other_tag_seen = 1'b0;
      release_reported = 1'b0;
    end
  endfunction

  function automatic void attempt_ended(input logic [1:0] position);
    int index;
    logic [7:0] tag;
    int latency;
    close_window();
    progress_cycle = core_cycle;
    index = -1;
    if (replay_active && position == 2'd0 && attempts_seen == attempt_file_total && abort_attempts == 0) begin
      abort_attempts++;
    end else if (stall_run) begin
      attempts_seen++;
    end else begin
      if (attempts_seen >= attempt_expected_total) begin
        report_error($sformatf("extra attempt at position %0d", position));
      end else begin
        index = attempts_seen;
        if (expected_attempt[index][3:2] != position) begin
          report_error($sformatf("attempt %0d shows position %0d on rf_ctrl[3:2], expected %0d", index, position,
                                 expected_attempt[index][3:2]));
        end
      end
      attempts_seen++;
    end
    window_open = 1'b1;
    window_abort = abort_attempts > 0 && index < 0 && !stall_run;
    window_attempt = index;
    window_cycle = core_cycle;
    window_rise = 1'b0;
    if (rise_pending && core_cycle - rise_cycle <= STOP_WINDOW) begin
      rise_pending = 1'b0;
      window_rise = 1'b1;
    end

    // Latency to the edge that launched the pulse, one before the edge that samples it
    if (!stall_run && !ready_held && index >= 0 && position >= 2'd1) begin
      tag = expected_attempt[index][15:8];
      if (port_block_valid && tag == port_block_tag && port_burst_valid[position]) begin
        latency = core_cycle - 1 - port_burst_cycle[position];
        latency_count++;
        if (latency > max_latency) max_latency = latency;
        if (latency > LATENCY_LIMIT) report_error($sformatf("attempt %0d came %0d cycles after its burst", index, latency));
      end
    end
  endfunction

  function automatic void watch_radio_control();
    logic pulse;
    logic stop;
    logic [1:0] position;
    pulse = rf_sample[1];
    stop = rf_sample[0];
    position = rf_sample[3:2];
    if (pulse && pulse_prev) report_error("rf_ctrl[1] high for more than one cycle");
    if (pulse && !pulse_prev) begin
      attempt_ended(position);
      position_held = position;
    end else if (position != position_held) begin
      report_error($sformatf("rf_ctrl[3:2] moved from %0d to %0d between pulses", position_held, position));
      position_held = position;
    end
    if (stop && !stop_prev) begin
      if (window_open && !window_rise && core_cycle - window_cycle <= STOP_WINDOW) begin
        window_rise = 1'b1;
      end else if (rise_pending) begin
        report_error("rf_ctrl[0] rose twice with no attempt ending");
      end else begin
        rise_pending = 1'b1;
        rise_cycle = core_cycle;
      end
    end
    if (!stop && stop_prev) begin
      if (!other_tag_seen && !stall_run) report_error("rf_ctrl[0] fell before a burst with another tag was taken");
      else $display("pchd_tb: rf_ctrl[0] fell %0d cycles after the last word of a burst with another tag", core_cycle - other_tag_cycle);
      other_tag_seen = 1'b0;
    end
    if (rise_pending && core_cycle - rise_cycle > STOP_WINDOW) begin
      report_error("rf_ctrl[0] rose with no attempt ending");
      rise_pending = 1'b0;
    end
    if (window_open && core_cycle - window_cycle > STOP_WINDOW) close_window();
    if (stop && other_tag_seen && !stall_run && !release_reported && core_cycle - other_tag_cycle > STOP_RELEASE_LIMIT) begin
      report_error($sformatf("rf_ctrl[0] still high %0d cycles after a burst with another tag", STOP_RELEASE_LIMIT));
      release_reported = 1'b1;
    end
    pulse_prev = pulse;
    stop_prev = stop;
  endfunction

  // Receiver held back by the bench outside the back-pressure run
  always @(release_request) begin
    int taken;
    taken = records_seen;
    repeat (release_delay) @(posedge clk_core);
    ready_hold = 1'b0;
    wait (records_seen > taken || !core_rst_n);
    @(posedge clk_core);
    ready_hold = 1'b1;
  end

  // Receiver ready pattern of the back-pressure run
  int stall_low [8] = '{4200, 16000, 3, 600, 2, 9000, 1, 2500};
  int stall_high [8] = '{2, 40, 1, 700, 9, 1, 150, 4};
  int stall_step = 0;
  int stall_count = 0;
  logic ready_next = 1'b0;

  always @(posedge clk_core) begin
    #(DRIVE_DELAY_NS);
    blk_ready = ready_next;
  end

  // Result port and radio control
  always @(posedge clk_core) begin
    core_cycle++;
    if (!core_rst_n) begin
      hold_pending = 1'b0;
      if (reset_applied && (blk_valid !== 1'b0 || rf_ctrl !== 4'd0)) report_error("blk_valid or rf_ctrl high in a core reset");
    end else if (monitor_started) begin
      if (hold_pending) begin
        if (!valid_sample) report_error("blk_valid fell while blk_ready was low");
        else if (data_sample !== hold_data) report_error($sformatf("blk_data moved from %08h to %08h while blk_ready was low",
                                                                   hold_data, data_sample));
      end
      hold_pending = valid_sample && !blk_ready;
      hold_data = data_sample;
      if (valid_sample && blk_ready) take_result_word(data_sample);
      watch_radio_control();
    end

    if (stall_run) begin
      if (stall_count > 0) begin
        stall_count--;
      end else if (ready_next) begin
        ready_next = 1'b0;
        stall_count = stall_low[stall_step % 8];
      end else begin
        ready_next = 1'b1;
        stall_count = stall_high[stall_step % 8];
        stall_step++;
      end
    end else begin
      ready_next = !ready_hold;
    end

    if (monitor_started && core_cycle - progress_cycle > STALL_LIMIT) begin
      report_error($sformatf("no progress for %0d clk_core cycles: %0d words taken, smp_valid %b smp_ready %b, %0d records, %0d attempts",
                             STALL_LIMIT, words_taken, smp_valid, smp_ready, records_seen, attempts_seen));
      conclude();
    end
  end

  initial begin
    #(TIME_LIMIT_NS);
    report_error("simulation time limit reached");
    conclude();
  end

  // Resets applied by the sample driver
  real core_reset_phase [8] = '{11.3, 2.3, 9.9, 17.6, 25.2, 32.9, 36.4, 21.4};
  real fe_reset_phase [4] = '{7.7, 30.1, 15.2, 0.9};

  // Clk_fe reset pulses shorter than two clk_core cycles, so that the core's queue clear
  // comes as a second, separate pulse on the front end's reset synchronizer
  real fe_pulse_width [4] = '{0.7, 5.3, 8.8, 12.6};

  task automatic apply_core_reset(input logic [33:0] data);
    real width;
    wait (core_rst_n && fe_rst_n);
    width = core_reset_count == 0 ? 23.0 * core_period_ns : core_period_ns;
    @(posedge clk_fe);
    #(core_reset_phase[core_reset_count % 8]);
    core_rst_n = 1'b0;
    smp_data = data;
    smp_valid = 1'b1;
    $display("pchd_tb: core reset %0d for %0.3f ns", core_reset_count, width);
    core_reset_count++;
    #(width);
    core_rst_n = 1'b1;
    resets_released();
  endtask

  task automatic apply_fe_reset(input logic [33:0] data);
    int cycles;
    wait (core_rst_n && fe_rst_n);
    cycles = 2 + fe_reset_count % 3;
    @(posedge clk_fe);
    #(fe_reset_phase[fe_reset_count % 4]);
    fe_rst_n = 1'b0;
    smp_data = data;
    smp_valid = 1'b1;
    if (pulse_run) begin
      $display("pchd_tb: clk_fe reset %0d for %0.1f ns", fe_reset_count, fe_pulse_width[fe_reset_count % 4]);
      #(fe_pulse_width[fe_reset_count % 4]);
      fe_reset_count++;
    end else begin
      $display("pchd_tb: clk_fe reset %0d for %0d cycles", fe_reset_count, cycles);
      fe_reset_count++;
      repeat (cycles) @(posedge clk_fe);
      #(13.1);
    end
    fe_rst_n = 1'b1;
    resets_released();
  endtask

  always @(cut_request) begin
    #(core_period_ns * 0.41);
    $display("pchd_tb: core reset in the middle of record %0d", records_seen);
    core_rst_n = 1'b0;
    #(core_period_ns);
    core_rst_n = 1'b1;
    resets_released();
  end

  // Sample driver, which changes inputs a little after the edge so that no clock derived inside the design samples them early
  task automatic transfer(input logic [33:0] data);
    smp_data = data;
    smp_valid = 1'b1;
    do begin
      @(posedge clk_fe);
    end while (!(fe_ready_sample && core_rst_n && fe_rst_n));
    words_taken++;
    if (first_take_cycle < 0) first_take_cycle = core_cycle;
    progress_cycle = core_cycle;
    track_word(data);
    #(DRIVE_DELAY_NS);
    smp_valid = 1'b0;
  endtask

  task automatic offer(input logic [47:0] entry);
    int gap;
    gap = int'(entry[47:36]);
    if (gap > 0) begin
      repeat (gap) @(posedge clk_fe);
      #(DRIVE_DELAY_NS);
    end
    if (entry[35:34] == 2'd1) apply_core_reset(entry[33:0]);
    else if (entry[35:34] == 2'd2) apply_fe_reset(entry[33:0]);
    wait (core_rst_n && fe_rst_n);
    transfer(entry[33:0]);
  endtask

  task automatic wait_for_results();
    wait (records_seen >= record_expected_total && (stall_run || attempts_seen >= attempt_expected_total));
    repeat (QUIET_CYCLES) @(posedge clk_core);
  endtask

  // Last block of the case, sent again under other tags
  int         source_first_word;
  int         source_first_end;
  int         source_last_word;
  int         source_first_attempt;
  logic [7:0] source_tag;

  // The block must have closed, start at position 0 and see no reset or configuration after its start
  function automatic bit find_last_block();
    logic [1:0] done;
    frame_t frame;
    int first_word [$];
    int last_word [$];
    logic [1:0] kind [$];
    logic [7:0] tag [$];
    logic [1:0] position [$];
    int last_action;
    int first_packet;
    int last_packet;
    int start;
    frame = '0;
    last_action = -1;
    start = 0;
    for (int i = 0; i < word_total; i++) begin
      if (stimulus[i][35:34] != 2'd0) begin
        frame = '0;
        last_action = i;
      end
      if (stimulus[i][33]) start = i;
      frame = frame_next(frame, stimulus[i][33:0], done);
      if (done != FRAME_NONE) begin
        first_word.push_back(start);
        last_word.push_back(i);
        kind.push_back(done);
        tag.push_back(frame.tag);
        position.push_back(frame.position);
      end
    end
    if (kind.size() == 0 || kind[kind.size() - 1] != FRAME_BURST || record_file_total == 0 || attempt_file_total == 0) begin
      report_error("the case does not end with a burst block that can be sent again");
      return 1'b0;
    end
    last_packet = kind.size() - 1;
    source_tag = tag[last_packet];
    first_packet = last_packet;
    while (first_packet > 0 && kind[first_packet - 1] == FRAME_BURST && tag[first_packet - 1] == source_tag) first_packet--;
    source_first_attempt = attempt_file_total;
    while (source_first_attempt > 0 && expected_attempt[source_first_attempt - 1][15:8] == source_tag) source_first_attempt--;
    if (position[first_packet] != 2'd0 || last_action > first_word[first_packet] || source_first_attempt == attempt_file_total ||
        expected_attempt[source_first_attempt][3:2] == 2'd0 ||
        !(expected_attempt[attempt_file_total - 1][0] || expected_attempt[attempt_file_total - 1][3:2] == 2'd3) ||
        expected_record[(record_file_total - 1) * RECORD_WORDS][31:24] != source_tag) begin
      report_error($sformatf("the last block of the case (tag %02h) cannot be sent again", source_tag));
      return 1'b0;
    end
    source_first_word = first_word[first_packet];
    source_first_end = last_word[first_packet];
    source_last_word = last_word[last_packet];
    return 1'b1;
  endfunction

  function automatic void expect_block(input logic [7:0] tag);
    for (int w = 0; w < RECORD_WORDS; w++) begin
      expected_record[record_expected_total * RECORD_WORDS + w] = expected_record[(record_file_total - 1) * RECORD_WORDS + w];
    end
    expected_record[record_expected_total * RECORD_WORDS][31:24] = tag;
    record_expected_total++;
    for (int a = source_first_attempt; a < attempt_file_total; a++) begin
      expected_attempt[attempt_expected_total] = {tag, expected_attempt[a][7:0]};
      attempt_expected_total++;
    end
  endfunction

  task automatic send_block(input logic [7:0] tag, input int first, input int last, input logic [1:0] action, input bit stop_at_cut);
    logic [47:0] entry;
    for (int i = first; i <= last; i++) begin
      entry = stimulus[i];
      entry[35:34] = i == first ? action : 2'd0;
      if (entry[33] && entry[31:28] == 4'd1 && entry[23:16] == source_tag) entry[23:16] = tag;
      offer(entry);
      if (stop_at_cut && cut_done > 0) break;
    end
  endtask

  // Reset clk_fe while the core has just taken a full buffer, then send the last block again
  task automatic abort_then_replay();
    logic [7:0] replay_tag;
    if (!find_last_block()) return;
    abort_tag = source_tag ^ 8'h55;
    replay_tag = source_tag ^ 8'haa;
    replay_active = 1'b1;
    $display("pchd_tb: burst of block %02h sent as %02h and aborted, then the block again as %02h", source_tag, abort_tag, replay_tag);
    send_block(abort_tag, source_first_word, source_first_end, 2'd0, 1'b0);
    repeat (6) @(posedge clk_fe);
    #(9.7);
    fe_rst_n = 1'b0;
    $display("pchd_tb: clk_fe reset %0d while the core holds the burst of block %02h", fe_reset_count, abort_tag);
    if (pulse_run) begin
      #(fe_pulse_width[fe_reset_count % 4]);
    end else begin
      repeat (3) @(posedge clk_fe);
      #(11.9);
    end
    fe_reset_count++;
    fe_rst_n = 1'b1;
    resets_released();
    expect_block(replay_tag);
    send_block(replay_tag, source_first_word, source_last_word, 2'd0, 1'b0);
    wait_for_results();
    if (abort_records != 1 || abort_attempts != 1) begin
      report_error($sformatf("block %02h sent %0d records after %0d attempts, expected one of each", abort_tag, abort_records, abort_attempts));
    end
  endtask

  // Cut the record of the last block, give one-cycle core resets at several phases, then send the block again
  task automatic cut_then_replay();
    logic [7:0] replay_tag;
    if (!find_last_block()) return;
    cut_tag = source_tag ^ 8'h33;
    replay_tag = source_tag ^ 8'hcc;
    $display("pchd_tb: block %02h sent as %02h with its record cut, then again as %02h", source_tag, cut_tag, replay_tag);
    expect_block(cut_tag);
    cut_armed = 1'b1;
    send_block(cut_tag, source_first_word, source_last_word, 2'd0, 1'b1);
    wait (cut_done > 0 && core_rst_n);
    for (int k = 0; k < 6; k++) begin
      send_block(replay_tag, source_first_word, source_first_word + 8, 2'd1, 1'b0);
    end

    // Reset the core while the equalizer streams a burst; the block must leave no record
    // The burst's last word is taken about 15 cycles before its equalization starts, and the
    // trellis streams from about 45 cycles into it, so 150 cycles later it is mid-stream.
    stream_tag = source_tag ^ 8'h66;
    $display("pchd_tb: burst of block %02h sent as %02h, and the core reset while it is equalized", source_tag, stream_tag);
    send_block(stream_tag, source_first_word, source_first_end, 2'd0, 1'b0);
    repeat (150) @(posedge clk_core);
    #(1.3);
    core_rst_n = 1'b0;
    $display("pchd_tb: core reset %0d during an equalization", core_reset_count);
    core_reset_count++;
    #(core_period_ns);
    core_rst_n = 1'b1;
    resets_released();
    expect_block(replay_tag);
    send_block(replay_tag, source_first_word, source_last_word, 2'd1, 1'b0);
    wait_for_results();
  endtask

  // Let a passing attempt end as the next burst of its block is taken
  // The attempt after position 1 waits before its traceback while the record before it is held, so the
  // release of blk_ready sets when it passes. Sweeping that release across the arrival of the burst at
  // position 2 makes the pass meet the burst while it waits for the equalizer, in both bank halves.
  task automatic close_on_taken_burst();
    logic [47:0] entry;
    logic [7:0]  tag;
    int          second;
    int          trial_total;
    if (!find_last_block()) return;
    second = source_first_end + 1;
    if (source_last_word - source_first_word + 1 < 2 * BURST_WORDS || stimulus[second][25:24] != 2'd1 ||
        expected_attempt[attempt_file_total - 1][3:0] != 4'b0111) begin
      report_error($sformatf("the last block of the case (tag %02h) does not pass after position 1", source_tag));
      return;
    end
    trial_total = 2 * (CLOSE_SWEEP_LAST - CLOSE_SWEEP_FIRST + 1) + 1;
    $display("pchd_tb: block %02h sent %0d times with blk_ready released around its burst at position 2", source_tag, trial_total);
    ready_held = 1'b1;
    ready_hold = 1'b1;
    for (int trial = 0; trial < trial_total; trial++) begin
      tag = CLOSE_TAG_BASE + 8'(trial);
      expect_block(tag);

      // Send positions 0 and 1, whose attempt then waits for the held record
      for (int i = source_first_word; i < second + BURST_WORDS; i++) begin
        entry = stimulus[i];
        if (entry[33]) entry[23:16] = tag;
        offer(entry);
      end

      // Send position 1 again as position 2 and release blk_ready on the way
      for (int i = second; i < second + BURST_WORDS; i++) begin
        entry = stimulus[i];
        if (entry[33]) begin
          entry[23:16] = tag;
          entry[25:24] = 2'd2;
        end
        offer(entry);
        if (i - second == CLOSE_RELEASE_WORD && trial > 0) begin
          release_delay = CLOSE_SWEEP_FIRST + (trial - 1) / 2;
          -> release_request;
        end
      end
      wait (attempts_seen >= attempt_expected_total || trial == 0);
    end
    ready_hold = 1'b0;
    wait_for_results();
    ready_held = 1'b0;
  endtask

  // Case and run
  initial begin
    string base;
    string case_dir;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    base = {case_dir, "/", test_name};
    case_count[0] = '1;
    $readmemh({base, ".count.hex"}, case_count);
    word_total = int'(case_count[0]);
    record_file_total = int'(case_count[1]);
    attempt_file_total = int'(case_count[2]);
    if (case_count[0] == '1) begin
      report_error($sformatf("cannot read %s.count.hex", base));
      conclude();
    end
    if (word_total > WORD_CAPACITY || record_file_total > RECORD_CAPACITY || attempt_file_total > ATTEMPT_CAPACITY) begin
      report_error("case larger than the bench's tables");
      conclude();
    end

    // Mark the last entry of each table so that a short file shows up
    if (word_total > 0) begin
      stimulus[word_total - 1] = '1;
      $readmemh({base, ".words.hex"}, stimulus);
      if (stimulus[word_total - 1][35:34] == 2'd3) report_error("words file shorter than its count");
    end
    if (record_file_total > 0) begin
      expected_record[record_file_total * RECORD_WORDS - 1] = '1;
      $readmemh({base, ".rec.hex"}, expected_record);
      if (expected_record[record_file_total * RECORD_WORDS - 1][31:24] != 8'd0) report_error("record file shorter than its count");
    end
    if (attempt_file_total > 0) begin
      expected_attempt[attempt_file_total - 1] = 16'h000c;
      $readmemh({base, ".att.hex"}, expected_attempt);
      if (expected_attempt[attempt_file_total - 1][7:0] == 8'h0c) report_error("attempt file shorter than its count");
    end
    record_expected_total = record_file_total;
    attempt_expected_total = attempt_file_total;
    stall_run = test_name == "backpressure";
    cut_run = test_name == "core_reset";
    hold_run = test_name == "early_pass";
    pulse_run = test_name == "fe_pulse";
    replay_run = test_name == "fe_reset" || pulse_run;
    workload_run = test_name == "workload";
    idle_run = record_file_total == 0 && attempt_file_total == 0;
    if (stall_run && attempt_file_total > 0) begin
        decoded[attempt_file_total * DECODED_LINES - 1] = '1;
      $readmemh({base, ".dec.hex"}, decoded);
      if (decoded[attempt_file_total * DECODED_LINES - 1] > 32'd1) report_error("decoder file shorter than its count");
    end
    $display("pchd_tb: case %s, %0d words, %0d records, %0d attempts, clk_core %0.3f ns", test_name, word_total,
             record_file_total, attempt_file_total, core_period_ns);

    // Reset both domains from a running start, because a reset held from time 0 gives no edge to the asynchronous resets
    #(150.3);
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    reset_applied = 1'b1;
    #(200.7);
    core_rst_n = 1'b1;
    #(20.3);
    fe_rst_n = 1'b1;
    resets_released();
    monitor_started = 1'b1;
    progress_cycle = core_cycle;

    // Offer the case's words
    for (int i = 0; i < word_total; i++) begin
      offer(stimulus[i]);
      if (i % 2000 == 1999) $display("pchd_tb: %0d words taken, %0d records, %0d attempts", i + 1, records_seen, attempts_seen);
    end
    if (idle_run) begin
      $display("FIGURE idle_start_ns %0d", int'($realtime));
      #(IDLE_NS);
      $display("FIGURE idle_end_ns %0d", int'($realtime));
    end
    wait_for_results();
    if (replay_run) abort_then_replay();
    if (cut_run) cut_then_replay();
    if (hold_run) close_on_taken_burst();

    // Final counts
    if (records_seen != record_expected_total) report_error($sformatf("%0d records seen, %0d expected", records_seen, record_expected_total));
    if (!stall_run && attempts_seen != attempt_expected_total) begin
      report_error($sformatf("%0d attempts seen, %0d expected", attempts_seen, attempt_expected_total));
    end
    if (record_word_index != 0) report_error($sformatf("a record stopped after %0d words", record_word_index));
    if (idle_run && !ready_seen_high) report_error("smp_ready never rose");
    if (cut_run && cut_done == 0) report_error("no record was cut by a core reset");
    if (stall_run && input_stall_cycles == 0) report_error("blk_ready low never held back the sample port");
    if (workload_run) begin
      $display("FIGURE cycles %0d", last_result_cycle - first_take_cycle);
      $display("FIGURE input_stall_cycles %0d", input_stall_cycles);
      if (input_stall_cycles > 0) report_error($sformatf("smp_ready held the full-rate input for %0d clk_fe cycles", input_stall_cycles));
    end
    if (quiet_passes > 0) $display("pchd_tb: %0d passing attempts of ended blocks left rf_ctrl[0] low", quiet_passes);
    $display("pchd_tb: %0d words taken, %0d records, %0d attempts, %0d core resets, %0d clk_fe resets", words_taken,
             records_seen, attempts_seen, core_reset_count, fe_reset_count);
    $display("pchd_tb: smp_ready rose at most %0d clk_fe cycles after a reset and held a waiting word for %0d cycles",
             ready_wait_max, input_stall_cycles);
    conclude();
  end

endmodule
