--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -206,17 +206,19 @@ Configuration registers
      - when an attempt ends
    * - 0x03
      - ``ERASE_THR``
-     - 7:0 erasure threshold
+     - 7:0 erasure threshold: a burst whose training-correlation peak is below it
+       is used by no attempt
      - 0
-     - never; reserved
+     - when a burst's equalization ends
 
 ``CTRL`` and ``TSC`` take effect in packet order: a burst that arrives after a
 configuration packet is processed with the new values, and one that arrived before it
 with the old. The writes of a packet are applied in order, one a cycle. A write to
-``PAGE_THR`` is used by every attempt that ends after it is applied, which can include
-an attempt on a burst that arrived before the packet and a value that a later write of
-the same packet replaces. A write to any other address is ignored. Two writes to one
-register in one packet leave the second value. The registers cannot be read back.
+``PAGE_THR`` or ``ERASE_THR`` is used by every attempt or equalization that ends after
+it is applied, which can include a burst that arrived before the packet and a value
+that a later write of the same packet replaces. A write to any other address is
+ignored. Two writes to one register in one packet leave the second value. The
+registers cannot be read back.
 
 Result port
 -----------
@@ -246,8 +248,8 @@ in which they became ready to send.
      - 0
    * - 0
      - 17:10
-     - longest equalization among the bursts used, in clk_core cycles, at most 255; 0
-       when no burst was equalized
+     - longest equalization among the bursts equalized before the attempt, weak bursts
+       included, in clk_core cycles, at most 255; 0 when no burst was equalized
    * - 0
      - 9:0
      - the attempt's cycle count, at most 1,023
@@ -272,6 +274,12 @@ before a burst with another tag has been
 attempt that ends after its block has ended, pass on the Fire check alone. Only a
 passing attempt closes the block and raises ``rf_ctrl[0]``.
 
+A burst whose training-correlation peak is below ``ERASE_THR`` is weak. No attempt
+uses it, so its bit in bits 23:20 and its peak in word 2 are 0, and its soft values
+are read as zero. No early attempt runs after a weak burst at position 1 or 2. The
+attempt after position 3 runs whether that burst is weak or not, and it is never
+early.
+
 Every block that took at least one burst sends exactly one record, from its passing
 attempt or else from its last attempt. A block that is cut by a clk_core reset sends
 nothing. A record that is being sent when ``core_rst_n`` is asserted ends at once,
@@ -295,8 +303,8 @@ Radio control
    * - 1
      - Pulses high for one cycle when an attempt ends, passed or failed.
    * - 3:2
-     - The highest burst position that the attempt used, valid from the pulse of bit 1
-       until the next pulse.
+     - 3 for the attempt after position 3, otherwise the highest burst position that
+       the attempt used, valid from the pulse of bit 1 until the next pulse.
 
 Timing seen at the ports
 ------------------------
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -320,14 +320,24 @@ Bursts that are dropped
    taken burst that is still waiting for the equalizer is dropped when its block
    closes.
 
+Weak bursts
+   A burst whose training-correlation peak is below ``ERASE_THR`` when its
+   equalization ends is weak. Its soft values are written to its bank as usual, but it
+   is left out of the block's set of bursts, so every attempt reads them as zero and
+   the record shows its peak as 0. A weak burst at position 1 or 2 makes no attempt
+   due, so the early attempt that would have used it is skipped. The attempt after a
+   weak burst at position 3 is still the attempt after position 3: it is not early, it
+   closes the block and ``rf_ctrl[3:2]`` shows 3. With the default 0 no burst is weak.
+
 Attempts
    The block's early-decoding setting is the ``CTRL.EARLY`` bit as it stands when the
    block's first burst is taken. With early decoding, an attempt becomes due when a
-   burst at position 1 or 2 has been equalized. An attempt always becomes due when the
-   burst at position 3 has been equalized. An attempt uses every burst of the block
-   equalized so far. A due attempt that has not started is replaced by a newer one of
-   the same block, which uses more bursts. Attempts run one at a time, in the order in
-   which they became due.
+   burst at position 1 or 2 that is not weak has been equalized. An attempt always
+   becomes due when the burst at position 3 has been equalized, weak or not. An
+   attempt uses every burst of the block equalized so far, weak bursts aside. A due
+   attempt that has not started is replaced by a newer one of the same block, which
+   uses more bursts. Attempts run one at a time, in the order in which they became
+   due.
 
    The set of bursts is read when the attempt starts its forward pass, which gives the
    replacement without a queue. Of two due attempts, the one of the older block always
@@ -389,15 +399,16 @@ Cycle counts
    depth 8) and 465 for an attempt.
 
 Radio control
-   ``rf_ctrl[1]`` pulses for one cycle when an attempt ends. ``rf_ctrl[3:2]`` gives the
-   highest position of the bursts that the attempt used, from that pulse until the
-   next. ``rf_ctrl[0]`` rises when an attempt of the current block passes and falls
-   when the packet reader takes a burst with another tag. A pass of a block that has
-   already ended does not raise it, because the radio is then receiving the next
-   block, and that block would be lost. A burst with another tag is not taken in the
-   cycle in which an attempt ends, so when both meet, the pass comes first and
-   ``rf_ctrl[0]`` is high for one cycle before it falls. The pulse of ``rf_ctrl[1]``
-   comes two cycles after the Fire result.
+   ``rf_ctrl[1]`` pulses for one cycle when an attempt ends. ``rf_ctrl[3:2]`` gives 3
+   for the attempt after position 3 and otherwise the highest position of the bursts
+   that the attempt used, from that pulse until the next. ``rf_ctrl[0]`` rises when an
+   attempt of the current block passes and falls when the packet reader takes a burst
+   with another tag. A pass of a block that has already ended does not raise it,
+   because the radio is then receiving the next block, and that block would be lost.
+   A burst with another tag is not taken in the cycle in which an attempt ends, so
+   when both meet, the pass comes first and ``rf_ctrl[0]`` is high for one cycle
+   before it falls. The pulse of ``rf_ctrl[1]`` comes two cycles after the Fire
+   result.
 
 Latency
 -------
@@ -558,7 +569,7 @@ defaults hold after a clk_core reset.
      - ``ERASE_THR``
      - 7:0
      - 0
-     - Erasure threshold, reserved for the burst-erasure stepping; has no effect
+     - Erasure threshold, read when a burst's equalization ends
 
 A write to any other address is ignored. Bits above a register's width are ignored.
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,6 +19,7 @@ CHANNELS = {
     "b": ([20 - 45j, 35 + 10j, 10j, -12 + 6j, 5 - 5j], 1),
     "c": ([-40 + 30j, -10 - 25j, 15, 6 + 6j, -3j], -1),
     "strong": ([90 + 20j, 15 - 10j, 0, 0, 0], 0),
+    "weak": ([12 + 3j, 8 - 5j, -4 + 1j, 2j, 1], 0),
 }
 
 # Noise on channel "c" at which many blocks pass after position 1 with a metric above zero
@@ -333,6 +334,28 @@ def case_config(depth):
     stimulus.block(0x74, Block(5500, tsc=3, sigma=QUIET))
     stimulus.config([(0x00, 0x0001)])
     stimulus.block(0x75, Block(5600, tsc=3, channel="b", sigma=QUIET))
+
+    # Weak burst at position 1, whose early attempt is skipped
+    stimulus.config([(0x03, 0x40)])
+    strong = Block(5800, tsc=3, sigma=QUIET)
+    weak = Block(5800, tsc=3, channel="weak", sigma=QUIET)
+    stimulus.burst(0x78, 0, strong.bursts[0])
+    stimulus.burst(0x78, 1, weak.bursts[1])
+    stimulus.block(0x78, strong, (2, 3))
+
+    # The same bursts with ERASE_THR at the weak burst's peak, which is then not weak
+    # A TSC write follows in the same packet and must leave ERASE_THR as it is.
+    stimulus.config([(0x03, 36), (0x01, 3)])
+    stimulus.burst(0x7B, 0, strong.bursts[0])
+    stimulus.burst(0x7B, 1, weak.bursts[1])
+    stimulus.block(0x7B, strong, (2, 3))
+    stimulus.config([(0x03, 0x40)])
+
+    # Weak burst at position 3 after early attempts over PAGE_THR
+    strong = Block(5715, tsc=3, sigma=NOISY_PASS_1)
+    weak = Block(5715, tsc=3, channel="weak", sigma=QUIET)
+    stimulus.block(0x79, strong, (0, 1, 2))
+    stimulus.burst(0x79, 3, weak.bursts[3])
     expected = [(0x70, 0x3, 1),
                 (0x71, 0x3, 1),
                 (0x72, 0xF, 1),
@@ -341,9 +364,13 @@ def case_config(depth):
                 (0x7A, 0x3, 0), (0x7A, 0x7, 0), (0x7A, 0xF, 1),
                 (0x7D, 0x3, 0), (0x7D, 0x7, 0), (0x7D, 0xF, 1),
                 (0x77, 0x7, 1),
-                (0x74, 0xF, 1),
-                (0x75, 0x3, 1)]
-    return stimulus, expected, [0x70, 0x71, 0x72, 0x73, 0x76, 0x7A, 0x7D, 0x77, 0x74, 0x75]
+                (0x74, 0x0, 0),
+                (0x75, 0x0, 0),
+                (0x78, 0x5, 1),
+                (0x7B, 0x3, 1),
+                (0x79, 0x3, 0), (0x79, 0x7, 0), (0x79, 0x7, 1)]
+    return stimulus, expected, [0x70, 0x71, 0x72, 0x73, 0x76, 0x7A, 0x7D, 0x77, 0x74, 0x75, 0x78, 0x7B,
+                                0x79]
 
 
 def case_malformed(depth):
--- a/model/pchd_model.py
+++ b/model/pchd_model.py
@@ -580,13 +580,20 @@ class Chip:
         block.highest = position
         result = equalize(samples, self.config["tsc"], self.depth)
         write_bank(self.banks, position, block.half, result["soft"])
-        block.mask |= 1 << position
         block.peaks[position] = result["peak"]
         self.equalizations.append(result)
-        self.note("burst %02x/%d tsc %d w0 %d peak %d" %
-                  (tag, position, self.config["tsc"], result["w0"], result["peak"]))
 
-        if position == 3 or (block.early and position in (1, 2)):
+        # Leave a weak burst out of the mask, so that attempts read it as erasures
+        weak = result["peak"] < self.config["erase_thr"]
+        if not weak:
+            block.mask |= 1 << position
+        self.note("burst %02x/%d tsc %d w0 %d peak %d%s" %
+                  (tag, position, self.config["tsc"], result["w0"], result["peak"],
+                   " weak" if weak else ""))
+
+        if position == 3:
+            self.attempt(block, ended=False, last=True)
+        elif block.early and position in (1, 2) and not weak:
             self.attempt(block, ended=False)
 
     def end_block(self):
@@ -599,17 +606,20 @@ class Chip:
             self.send(block.held)
         block.closed = True
 
-    def attempt(self, block, ended):
+    def attempt(self, block, ended, last=False):
         result = decode(self.banks, block.mask, block.half)
         block.attempted.add(block.mask)
 
         # Guard an early pass with the terminated-path metric
-        early = not ended and not block.mask & 8
+        early = not ended and not last
         guarded = early and result["passed"] and result["metric"] >= self.config["page_thr"]
         if guarded:
             result["passed"] = False
         passed = result["passed"]
-        highest = block.mask.bit_length() - 1 if block.mask else 0
+        if last:
+            highest = 3
+        else:
+            highest = block.mask.bit_length() - 1 if block.mask else 0
         rise = int(passed and not ended)
 
         peaks = 0
@@ -626,7 +636,7 @@ class Chip:
                   (block.tag, block.mask, result["metric"], "pass" if passed else "fail",
                    " (final)" if ended else "", " (metric not under PAGE_THR)" if guarded else ""))
 
-        if passed or ended or highest == 3:
+        if passed or ended or last:
             block.closed = True
             block.held = None
             self.send(record)
--- a/rtl/pchd.sv
+++ b/rtl/pchd.sv
@@ -52,6 +52,7 @@ module pchd #(
   logic [7:0]   cfg_wr_addr;
   logic [15:0]  cfg_wr_data;
   logic [15:0]  cfg_page_thr;
+  logic [7:0]   cfg_erase_thr;
   logic         cfg_take;
   logic [7:0]   cfg_take_addr;
   logic [15:0]  cfg_take_data;
@@ -261,7 +262,6 @@ module pchd #(
     .cfg_take_data (cfg_take_data)
   );
 
-  // The erasure threshold has no reader until the burst-erasure change
   pchd_cfg u_cfg (
     .clk       (clk_trunk),
     .rst_n     (rst_n),
@@ -276,7 +276,7 @@ module pchd #(
     .early     (cfg_early),
     .tsc       (cfg_tsc),
     .page_thr  (cfg_page_thr),
-    .erase_thr ()
+    .erase_thr (cfg_erase_thr)
   );
 
   // Equalizer
@@ -490,6 +490,7 @@ module pchd #(
     .offer_drop  (offer_drop),
     .cfg_early   (cfg_early),
     .cfg_page_thr (cfg_page_thr),
+    .cfg_erase_thr (cfg_erase_thr),
     .eq_start    (eq_start),
     .eq_pos      (eq_pos),
     .eq_half     (eq_half),
--- a/rtl/pchd_seq.sv
+++ b/rtl/pchd_seq.sv
@@ -11,6 +11,7 @@ module pchd_seq (
   output logic        offer_drop,
   input  logic        cfg_early,
   input  logic [15:0] cfg_page_thr,
+  input  logic [7:0]  cfg_erase_thr,
   output logic        eq_start,
   output logic [1:0]  eq_pos,
   output logic        eq_half,
@@ -56,6 +57,7 @@ module pchd_seq (
   logic [1:0]       attempted;
   logic [1:0]       closed;
   logic [1:0]       ended;
+  logic [1:0]       last_equalized;
   logic [1:0]       due;
   logic [1:0][3:0][7:0] peak;
   logic [1:0][7:0]  eq_max;
@@ -70,6 +72,7 @@ module pchd_seq (
   phase_t           att_phase;
   logic             att_slot;
   logic [3:0]       att_mask;
+  logic             att_last;
   logic [9:0]       att_count;
   logic [7:0]       att_eq_max;
 
@@ -81,6 +84,7 @@ module pchd_seq (
   logic             page_ok;
   logic             closing;
   logic             eq_end;
+  logic             weak_burst;
   logic             offer_new;
   logic             offer_seen;
   logic [1:0]       offer_seen_pos;
@@ -125,12 +129,13 @@ module pchd_seq (
   assign att_end    = (att_phase == ATT_TB) & tb_done;
 
   // Guard an early pass with the terminated-path metric
-  // An attempt without position 3, of a block that has not ended, is early. Its pass also needs
+  // An attempt before position 3, of a block that has not ended, is early. Its pass also needs
   // a metric under PAGE_THR, so that a Fire check passed by chance on few bursts stops no radio.
-  assign early_attempt = ~att_mask[3] & ~ended[att_slot];
+  // Tell the attempt after position 3 by att_last, because a weak burst there clears its mask bit.
+  assign early_attempt = ~att_last & ~ended[att_slot];
   assign page_ok       = ~early_attempt | (att_metric < cfg_page_thr);
   assign passed        = tb_pass & page_ok;
-  assign closing = passed | att_mask[3];
+  assign closing = passed | att_last;
 
   // Register the packet reader's offer
   // The packet reader sits at the west edge and the sequencer in the east, so the offer crosses
@@ -177,8 +182,9 @@ module pchd_seq (
   assign eq_end   = eq_busy & eq_done & ~fe_clear;
   assign eq_total = (eq_count == 8'hFF) ? 8'hFF : eq_count + 8'd1;
 
-  // Keep the early trigger a single gate
-  assign early_trigger = early[cur_slot] & ((eq_pos == 2'd1) | (eq_pos == 2'd2));
+  // Leave a burst under ERASE_THR out of the mask and hold back its early trigger
+  assign weak_burst    = (eq_peak < cfg_erase_thr);
+  assign early_trigger = early[cur_slot] & ~weak_burst & ((eq_pos == 2'd1) | (eq_pos == 2'd2));
   assign trigger       = early_trigger | (eq_pos == 2'd3);
 
   // End the current block when a new one starts
@@ -212,6 +218,7 @@ module pchd_seq (
       closed    <= '0;
       ended     <= '0;
       due       <= '0;
+      last_equalized <= '0;
     end else begin
       due <= (due | due_set) & ~due_clear;
       if (take_new) begin
@@ -225,6 +232,7 @@ module pchd_seq (
         attempted[new_slot] <= 1'b0;
         closed[new_slot]    <= 1'b0;
         ended[new_slot]     <= 1'b0;
+        last_equalized[new_slot] <= 1'b0;
         if (cur_valid) begin
           ended[cur_slot] <= 1'b1;
         end
@@ -233,9 +241,12 @@ module pchd_seq (
         taken[cur_slot][offer_seen_pos] <= 1'b1;
       end
       // Set the burst's use bit in the received mask
-      if (eq_end) begin
+      if (eq_end && !weak_burst) begin
         used[cur_slot][eq_pos] <= 1'b1;
       end
+      if (eq_end && eq_pos == 2'd3) begin
+        last_equalized[cur_slot] <= 1'b1;
+      end
       if (att_go) begin
         attempted[pick] <= 1'b1;
         last_mask[pick] <= used[pick];
@@ -247,8 +258,8 @@ module pchd_seq (
   end
 
   // Keep each burst's peak and the block's longest equalization
-  // An attempt uses every burst equalized before it starts, so the block's running maximum
-  // at that moment is the maximum over the attempt's bursts.
+  // An attempt uses every burst equalized before it starts but the weak ones, so the block's
+  // running maximum at that moment covers the attempt's bursts and any weak burst before it.
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       peak   <= '0;
@@ -304,6 +315,7 @@ module pchd_seq (
       att_phase  <= ATT_IDLE;
       att_slot   <= 1'b0;
       att_mask   <= '0;
+      att_last   <= 1'b0;
       att_count  <= '0;
       att_eq_max <= '0;
       rd_start   <= 1'b0;
@@ -317,6 +329,7 @@ module pchd_seq (
             att_phase  <= ATT_FWD;
             att_slot   <= pick;
             att_mask   <= used[pick];
+            att_last   <= last_equalized[pick];
             att_count  <= '0;
             att_eq_max <= eq_max[pick];
           end
@@ -381,6 +394,6 @@ module pchd_seq (
   end
 
   assign rec_status = {tag[att_slot], att_mask, passed, 1'b0, att_eq_max, att_count};
-  assign rec_pos    = att_mask[3] ? 2'd3 : att_mask[2] ? 2'd2 : att_mask[1] ? 2'd1 : 2'd0;
+  assign rec_pos    = att_last ? 2'd3 : att_mask[2] ? 2'd2 : att_mask[1] ? 2'd1 : 2'd0;
 
 endmodule
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -159,7 +159,16 @@ tag.
        is clocked twice after its load, where the packet before block 0x76 clocks it
        once. Block 0x77,
        with early decoding off, ends at block 0x74 and its final attempt passes with
-       a metric of 46, over the threshold.
+       a metric of 46, over the threshold. ``ERASE_THR`` of 0xAB is over every peak of
+       blocks 0x74 and 0x75, so their only attempts run after position 3 with no
+       bursts and fail. With ``ERASE_THR`` at 0x40, block 0x78 has a weak burst at
+       position 1 from a low-amplitude channel, so no attempt runs after position 1
+       and it passes after position 2 on positions 0 and 2. Block 0x7B repeats it with
+       ``ERASE_THR`` equal to that burst's peak of 36, so the burst is not weak and the
+       block passes after position 1. That write is followed by a ``TSC`` write in the
+       same packet, which must leave ``ERASE_THR`` unchanged. Block 0x79 fails its early
+       attempts on ``PAGE_THR``, and its attempt after a weak burst at position 3
+       passes on positions 0 to 2.
    * - ``malformed``
      - A stray word and a burst that ends early (block 0x80), a burst without its last
        mark and a header inside an open burst (0x81), two configuration packets whose
