--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -200,20 +200,23 @@ Configuration registers
      - when a burst's equalization starts
    * - 0x02
      - ``PAGE_THR``
-     - 15:0 false-page threshold
+     - 15:0 false-page threshold: an early attempt passes only with its
+       terminated-path metric below it
      - 0xFFFF
-     - never; reserved
+     - when an attempt ends
    * - 0x03
      - ``ERASE_THR``
      - 7:0 erasure threshold
      - 0
      - never; reserved
 
-Writes take effect in packet order: a burst that arrives after a configuration packet
-is processed with the new values, and one that arrived before it with the old. The
-writes of a packet are applied in order, one a cycle. A write to any other address is
-ignored. Two writes to one register in one packet leave the second value. The
-registers cannot be read back.
+``CTRL`` and ``TSC`` take effect in packet order: a burst that arrives after a
+configuration packet is processed with the new values, and one that arrived before it
+with the old. The writes of a packet are applied in order, one a cycle. A write to
+``PAGE_THR`` is used by every attempt that ends after it is applied, which can include
+an attempt on a burst that arrived before the packet and a value that a later write of
+the same packet replaces. A write to any other address is ignored. Two writes to one
+register in one packet leave the second value. The registers cannot be read back.
 
 Result port
 -----------
@@ -237,7 +240,7 @@ in which they became ready to send.
      - bursts used, bit ``P`` for position ``P``
    * - 0
      - 19
-     - 1 when the Fire check passed
+     - 1 when the attempt passed
    * - 0
      - 18
      - 0
@@ -262,6 +265,13 @@ in which they became ready to send.
 
 The data bits are those of the attempt, whether it passed or not.
 
+An attempt passes when the Fire check passes. An early attempt also needs its
+terminated-path metric (word 1) below ``PAGE_THR``. An attempt is early when it
+starts before the burst at position 3 of its block has been equalized and ends
+before a burst with another tag has been taken. The attempt after position 3, and an
+attempt that ends after its block has ended, pass on the Fire check alone. Only a
+passing attempt closes the block and raises ``rf_ctrl[0]``.
+
 Every block that took at least one burst sends exactly one record, from its passing
 attempt or else from its last attempt. A block that is cut by a clk_core reset sends
 nothing. A record that is being sent when ``core_rst_n`` is asserted ends at once,
@@ -346,9 +356,10 @@ Requests that meet
      - A final attempt of an ended block and an early attempt of the new block
      - The final attempt runs first, because it became due first.
    * - A configuration register
-     - A write and a burst or block that reads it
+     - A write and a burst, block or attempt that reads it
      - The value at the moment of reading is used, as given in the table above. A
-       write never changes an equalization or a block already started.
+       write to ``CTRL`` or ``TSC`` never changes an equalization or a block already
+       started.
    * - ``rf_ctrl[0]``
      - A pass of the current block and the core's take of a burst with a new tag
      - The take never falls in the cycle in which an attempt ends, so the pass comes
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -237,8 +237,9 @@ Traceback
 
 Fire check
    The remainder is accumulated while the traceback runs, lowest power first: bit
-   ``u(k)`` for ``k = 223`` down to 0 carries ``D^(223 - k)``. The attempt passes
-   when the remainder equals all ones.
+   ``u(k)`` for ``k = 223`` down to 0 carries ``D^(223 - k)``. The Fire check
+   passes when the remainder equals all ones. Whether the attempt passes also
+   depends on the false-page guard (see Sequencing).
 
 Equalization
 ------------
@@ -341,6 +342,18 @@ Block end
    is taken, which is before that burst's equalization, so it runs ahead of the new
    block's early attempts and delays them by at most one attempt.
 
+False-page guard
+   An attempt is early when it starts before the burst at position 3 of its block
+   has been equalized and ends before its block has ended. An early attempt passes
+   only when the Fire check passes and its terminated-path metric is below
+   ``PAGE_THR``, read when the attempt ends. Every other attempt, which is the
+   attempt after position 3 or one that ends after its block has ended, passes on
+   the Fire check alone. This pass is the one that closes the block, sets the pass
+   bit of the record and raises ``rf_ctrl[0]``. A Fire check can pass by chance on
+   the soft values of two bursts, and the guard keeps such a pass from stopping the
+   radio. The default 0xFFFF lets every attempt through, because the metric never
+   exceeds 57,912.
+
 Closing
    A block closes when an attempt passes or when its attempt after position 3 ends.
    A due attempt of a closed block is cancelled. The block gets no further attempt.
@@ -513,7 +526,10 @@ Configuration
 
 The registers are written by configuration packets (:doc:`interface`). A write
 takes effect when the packet reader applies it, which is after every earlier packet
-has been taken. Their defaults hold after a clk_core reset.
+has been taken. ``PAGE_THR`` and ``ERASE_THR`` take their word as the packet reader
+reads it from the burst buffer, one cycle ahead of the write stage that sets ``CTRL``
+and ``TSC``, because that stage keeps only the data bits that those two use. Their
+defaults hold after a clk_core reset.
 
 .. list-table::
    :header-rows: 1
@@ -537,7 +553,7 @@ has been taken. Their defaults hold afte
      - ``PAGE_THR``
      - 15:0
      - 0xFFFF
-     - False-page threshold, reserved for the false-page guard; has no effect
+     - False-page threshold, read when an attempt ends
    * - 0x03
      - ``ERASE_THR``
      - 7:0
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,6 +21,9 @@ CHANNELS = {
     "strong": ([90 + 20j, 15 - 10j, 0, 0, 0], 0),
 }
 
+# Noise on channel "c" at which many blocks pass after position 1 with a metric above zero
+NOISY_PASS_1 = 16.0
+
 # Noise levels in 8-bit sample units, chosen by trial on channel "a"
 QUIET = 4.0
 NOISY_PASS_2 = 22.0
@@ -34,6 +37,11 @@ NOISY_UNMERGED = 70.0
 HEADER_GAP = 100
 RESET_GAP = 400
 
+# Reset two clk_fe cycles after a configuration packet's last word
+# The clear then reaches the core while it takes the packet's sixth write, so five apply.
+FE_CUT_GAP = 2
+FE_CUT_TAKEN = 5
+
 PASS_AT_1 = {0x3: True}
 PASS_AT_2 = {0x3: False, 0x7: True}
 PASS_AT_3 = {0x3: False, 0x7: False, 0xF: True}
@@ -78,6 +86,7 @@ def find_block(target, first_seed, depth
 class Stimulus:
     def __init__(self, header_gap=HEADER_GAP):
         self.entries = []
+        self.cuts = {}
         self.header_gap = header_gap
 
     def burst(self, tag, position, samples, gap=None, header_extra=0):
@@ -96,6 +105,10 @@ class Stimulus:
         first_gap = self.header_gap if gap is None else gap
         self.entries += model.config_packet(writes, first_gap=first_gap, count=count)
 
+    def cut(self, taken):
+        """Apply only the first writes of the last configuration packet, which a reset cuts."""
+        self.cuts[len(self.entries) - 1] = taken
+
     def word(self, data, gap=0, action=0):
         self.entries.append((gap, action, data))
 
@@ -121,6 +134,8 @@ def write_case(name, stimulus, chip):
                  for gap, action, data in stimulus.entries])
     write_lines(base + ".rec.hex", ["%08x" % word for record in chip.records for word in record])
     write_lines(base + ".att.hex", ["%04x" % attempt for attempt in chip.attempts])
+    if stimulus.cuts:
+        write_lines(base + ".cut.hex", ["%x %x" % (index, taken) for index, taken in sorted(stimulus.cuts.items())])
     write_lines(base + ".count.hex", ["%08x" % len(stimulus.entries), "%08x" % len(chip.records),
                                       "%08x" % len(chip.attempts)])
     write_lines(base + ".soft.hex",
@@ -135,7 +150,7 @@ def attempt_tuples(chip):
 
 def finish(name, stimulus, depth, expected_attempts, expected_records):
     """Run the model on the stimulus, check the intended attempts and write the files."""
-    chip = model.run_stimulus(stimulus.entries, depth)
+    chip = model.run_stimulus(stimulus.entries, depth, cuts=stimulus.cuts)
     attempts = attempt_tuples(chip)
     record_tags = [record[0] >> 24 for record in chip.records]
     problems = []
@@ -295,6 +310,24 @@ def case_config(depth):
     stimulus.config([(0x01, 2)])
     stimulus.block(0x73, second, (1, 2, 3))
 
+    # False-page threshold at the metric of every attempt of the block
+    stimulus.config([(0x02, 27)])
+    stimulus.block(0x76, Block(5712, tsc=2, channel="c", sigma=NOISY_PASS_1))
+
+    # The same block again, so that the guard is also seen in the other bank half
+    stimulus.block(0x7A, Block(5712, tsc=2, channel="c", sigma=NOISY_PASS_1))
+
+    # The same block after a packet with a TSC write behind the threshold
+    # The configuration clock runs for every word taken and every word written, so the
+    # threshold is followed by two edges here and by one after a packet of its own. Both
+    # counts must leave it as written.
+    stimulus.config([(0x02, 27), (0x01, 2)])
+    stimulus.block(0x7D, Block(5712, tsc=2, channel="c", sigma=NOISY_PASS_1))
+
+    # Final attempt at a new tag with a metric over the threshold
+    stimulus.config([(0x00, 0)])
+    stimulus.block(0x77, Block(5726, tsc=2, channel="c", sigma=NOISY_PASS_1), (0, 1, 2))
+
     # Bits above the register widths
     stimulus.config([(0x01, 0xFFF3), (0x00, 0xFFFE), (0x03, 0x01AB), (0xFF, 0x0001)])
     stimulus.block(0x74, Block(5500, tsc=3, sigma=QUIET))
@@ -304,9 +337,13 @@ def case_config(depth):
                 (0x71, 0x3, 1),
                 (0x72, 0xF, 1),
                 (0x73, 0x3, 1),
+                (0x76, 0x3, 0), (0x76, 0x7, 0), (0x76, 0xF, 1),
+                (0x7A, 0x3, 0), (0x7A, 0x7, 0), (0x7A, 0xF, 1),
+                (0x7D, 0x3, 0), (0x7D, 0x7, 0), (0x7D, 0xF, 1),
+                (0x77, 0x7, 1),
                 (0x74, 0xF, 1),
                 (0x75, 0x3, 1)]
-    return stimulus, expected, [0x70, 0x71, 0x72, 0x73, 0x74, 0x75]
+    return stimulus, expected, [0x70, 0x71, 0x72, 0x73, 0x76, 0x7A, 0x7D, 0x77, 0x74, 0x75]
 
 
 def case_malformed(depth):
@@ -427,10 +464,23 @@ def case_fe_reset(depth):
     stimulus.burst(0xB2, 0, block.bursts[0])
     stimulus.mark(157, RESET_GAP, 2)
     stimulus.block(0xB2, block, (1, 2, 3))
+
+    # Reset while the core reads a configuration packet
+    # PAGE_THR alternates between 0 and 0xFFFF, so the value left shows where the clear cut
+    # the packet. The reset reaches the core while it takes the write after FE_CUT_TAKEN,
+    # which must be dropped with the rest.
+    stimulus.config([(0x02, 0x0000), (0x02, 0xFFFF)] * 4)
+    stimulus.cut(FE_CUT_TAKEN)
+    block = Block(9400, tsc=4, sigma=QUIET)
+    stimulus.burst(0xB3, 0, block.bursts[0])
+    stimulus.mark(157, FE_CUT_GAP, 2)
+    stimulus.block(0xB3, block, (1, 2, 3))
+    guarded = FE_CUT_TAKEN % 2 == 1
     expected = [(0xB0, 0x3, 0), (0xB0, 0xB, 1),
                 (0xB1, 0x3, 1),
                 (0xB2, 0x3, 1)]
-    return stimulus, expected, [0xB0, 0xB1, 0xB2]
+    expected += [(0xB3, 0x3, 0), (0xB3, 0x7, 0), (0xB3, 0xF, 1)] if guarded else [(0xB3, 0x3, 1)]
+    return stimulus, expected, [0xB0, 0xB1, 0xB2, 0xB3]
 
 
 def case_core_reset(depth):
--- a/model/pchd_model.py
+++ b/model/pchd_model.py
@@ -449,8 +449,9 @@ class FrontEnd:
             self.dropped.append(reason)
         self.open = None
 
-    def events(self, entries):
-        for gap, action, data in entries:
+    def events(self, entries, cuts=None):
+        cuts = cuts or {}
+        for index, (gap, action, data) in enumerate(entries):
             if action == 1:
                 self.drop_open("core reset")
                 yield ("core_reset",)
@@ -484,7 +485,11 @@ class FrontEnd:
                 if len(packet) != length:
                     self.dropped.append("length")
                     continue
-                yield self.decode_packet(packet, kind)
+                event = self.decode_packet(packet, kind)
+                if index in cuts:
+                    # A clk_fe reset reaches the core while it reads this packet
+                    event = ("config", event[1][:cuts[index]])
+                yield event
             elif len(packet) >= length:
                 self.drop_open("no last mark")
 
@@ -597,6 +602,12 @@ class Chip:
     def attempt(self, block, ended):
         result = decode(self.banks, block.mask, block.half)
         block.attempted.add(block.mask)
+
+        # Guard an early pass with the terminated-path metric
+        early = not ended and not block.mask & 8
+        guarded = early and result["passed"] and result["metric"] >= self.config["page_thr"]
+        if guarded:
+            result["passed"] = False
         passed = result["passed"]
         highest = block.mask.bit_length() - 1 if block.mask else 0
         rise = int(passed and not ended)
@@ -611,9 +622,9 @@ class Chip:
         self.decodes.append(result)
         self.attempts.append((block.tag << 8) | (block.mask << 4) | (highest << 2)
                              | (rise << 1) | int(passed))
-        self.note("attempt %02x mask %x metric %d %s%s" %
+        self.note("attempt %02x mask %x metric %d %s%s%s" %
                   (block.tag, block.mask, result["metric"], "pass" if passed else "fail",
-                   " (final)" if ended else ""))
+                   " (final)" if ended else "", " (metric not under PAGE_THR)" if guarded else ""))
 
         if passed or ended or highest == 3:
             block.closed = True
@@ -626,10 +637,10 @@ class Chip:
         self.records.append(record)
 
 
-def run_stimulus(entries, depth=SOVA_DEPTH, log=None):
+def run_stimulus(entries, depth=SOVA_DEPTH, log=None, cuts=None):
     chip = Chip(depth, log)
     front_end = FrontEnd()
-    for event in front_end.events(entries):
+    for event in front_end.events(entries, cuts):
         chip.apply(event)
     chip.front_end_drops = front_end.dropped
     return chip
@@ -648,6 +659,17 @@ def read_words(path):
     return entries
 
 
+def read_cuts(path):
+    cuts = {}
+    if os.path.exists(path):
+        with open(path) as handle:
+            for line in handle:
+                if line.strip():
+                    index, taken = line.split()
+                    cuts[int(index, 16)] = int(taken, 16)
+    return cuts
+
+
 def soft_lines(result):
     return ["%02x" % (value & 0xFF) for value in result["soft"]] + ["%02x" % result["peak"]]
 
@@ -716,7 +738,8 @@ def main(argv=None):
         return 1 if failing else 0
 
     entries = read_words(case_path(args.case, "words.hex"))
-    chip = run_stimulus(entries, args.depth, print if args.command == "run" else None)
+    cuts = read_cuts(case_path(args.case, "cut.hex"))
+    chip = run_stimulus(entries, args.depth, print if args.command == "run" else None, cuts)
 
     if args.command == "run":
         print("%d words, %d records, %d attempts, %d bursts dropped by the sequencer, "
--- a/rtl/pchd.sv
+++ b/rtl/pchd.sv
@@ -51,6 +51,10 @@ module pchd #(
   logic         cfg_wr_en;
   logic [7:0]   cfg_wr_addr;
   logic [15:0]  cfg_wr_data;
+  logic [15:0]  cfg_page_thr;
+  logic         cfg_take;
+  logic [7:0]   cfg_take_addr;
+  logic [15:0]  cfg_take_data;
   logic         cfg_early;
   logic [2:0]   cfg_tsc;
 
@@ -251,10 +255,13 @@ module pchd #(
     .eq_start      (eq_start),
     .cfg_wr_en     (cfg_wr_en),
     .cfg_wr_addr   (cfg_wr_addr),
-    .cfg_wr_data   (cfg_wr_data)
+    .cfg_wr_data   (cfg_wr_data),
+    .cfg_take      (cfg_take),
+    .cfg_take_addr (cfg_take_addr),
+    .cfg_take_data (cfg_take_data)
   );
 
-  // The thresholds have no reader until the false-page and erasure changes
+  // The erasure threshold has no reader until the burst-erasure change
   pchd_cfg u_cfg (
     .clk       (clk_trunk),
     .rst_n     (rst_n),
@@ -263,9 +270,12 @@ module pchd #(
     .wr_en     (cfg_wr_en),
     .wr_addr   (cfg_wr_addr),
     .wr_data   (cfg_wr_data),
+    .take      (cfg_take),
+    .take_addr (cfg_take_addr),
+    .take_data (cfg_take_data),
     .early     (cfg_early),
     .tsc       (cfg_tsc),
-    .page_thr  (),
+    .page_thr  (cfg_page_thr),
     .erase_thr ()
   );
 
@@ -479,6 +489,7 @@ module pchd #(
     .offer_tag   (offer_tag),
     .offer_drop  (offer_drop),
     .cfg_early   (cfg_early),
+    .cfg_page_thr (cfg_page_thr),
     .eq_start    (eq_start),
     .eq_pos      (eq_pos),
     .eq_half     (eq_half),
@@ -491,6 +502,7 @@ module pchd #(
     .tb_start    (tb_start),
     .tb_done     (tb_done),
     .tb_pass     (tb_pass),
+    .att_metric  (metric),
     .res_sending (res_sending),
     .rec_load    (rec_load),
     .rec_send    (rec_send),
--- a/rtl/pchd_cfg.sv
+++ b/rtl/pchd_cfg.sv
@@ -7,6 +7,9 @@ module pchd_cfg (
   input  logic        wr_en,
   input  logic [7:0]  wr_addr,
   input  logic [15:0] wr_data,
+  input  logic        take,
+  input  logic [7:0]  take_addr,
+  input  logic [15:0] take_data,
   output logic        early,
   output logic [2:0]  tsc,
   output logic [15:0] page_thr,
@@ -20,8 +23,8 @@ module pchd_cfg (
 
   logic gclk;
 
-  // Open the shared gate on any write
-  assign clk_req = wr_en;
+  // Open the shared gate on any write, and on any word read for one
+  assign clk_req = wr_en | take;
 
   pchd_icg u_icg (
     .clk     (clk),
@@ -46,19 +49,22 @@ module pchd_cfg (
     end
   end
 
+  // Load the thresholds from the word as it is read
+  // The write stage keeps only the data bits that CTRL and TSC use, so the thresholds take
+  // the word a cycle before its write.
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       page_thr <= 16'hFFFF;
-    end else if (wr_en && wr_addr == ADDR_PAGE_THR) begin
-      page_thr <= wr_data;
+    end else if (take && take_addr == ADDR_PAGE_THR) begin
+      page_thr <= take_data;
     end
   end
 
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       erase_thr <= 8'd0;
-    end else if (wr_en && wr_addr == ADDR_ERASE_THR) begin
-      erase_thr <= wr_data[7:0];
+    end else if (take && take_addr == ADDR_ERASE_THR) begin
+      erase_thr <= take_data[7:0];
     end
   end
 
--- a/rtl/pchd_pkt_rd.sv
+++ b/rtl/pchd_pkt_rd.sv
@@ -26,7 +26,10 @@ module pchd_pkt_rd (
   input  logic        eq_start,
   output logic        cfg_wr_en,
   output logic [7:0]  cfg_wr_addr,
-  output logic [15:0] cfg_wr_data
+  output logic [15:0] cfg_wr_data,
+  output logic        cfg_take,
+  output logic [7:0]  cfg_take_addr,
+  output logic [15:0] cfg_take_data
 );
 
   localparam logic [3:0] KIND_BURST  = 4'd1;
@@ -224,6 +227,11 @@ module pchd_pkt_rd (
     end
   end
 
+  // Offer each configuration word as it is read, a cycle ahead of its write
+  assign cfg_take      = ~fe_clear & (state == CONFIG) & data_valid[1];
+  assign cfg_take_addr = rd_data[31:24];
+  assign cfg_take_data = rd_data[15:0];
+
   // Apply configuration writes, one a cycle
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/pchd_seq.sv
+++ b/rtl/pchd_seq.sv
@@ -10,6 +10,7 @@ module pchd_seq (
   input  logic [7:0]  offer_tag,
   output logic        offer_drop,
   input  logic        cfg_early,
+  input  logic [15:0] cfg_page_thr,
   output logic        eq_start,
   output logic [1:0]  eq_pos,
   output logic        eq_half,
@@ -22,6 +23,7 @@ module pchd_seq (
   output logic        tb_start,
   input  logic        tb_done,
   input  logic        tb_pass,
+  input  logic [15:0] att_metric,
   input  logic        res_sending,
   output logic        rec_load,
   output logic        rec_send,
@@ -75,6 +77,8 @@ module pchd_seq (
   logic             att_active;
   logic             att_end;
   logic             passed;
+  logic             early_attempt;
+  logic             page_ok;
   logic             closing;
   logic             eq_end;
   logic             offer_new;
@@ -120,8 +124,12 @@ module pchd_seq (
   assign att_active = (att_phase != ATT_IDLE);
   assign att_end    = (att_phase == ATT_TB) & tb_done;
 
-  // Keep the pass a single gate on the Fire result
-  assign passed  = tb_pass;
+  // Guard an early pass with the terminated-path metric
+  // An attempt without position 3, of a block that has not ended, is early. Its pass also needs
+  // a metric under PAGE_THR, so that a Fire check passed by chance on few bursts stops no radio.
+  assign early_attempt = ~att_mask[3] & ~ended[att_slot];
+  assign page_ok       = ~early_attempt | (att_metric < cfg_page_thr);
+  assign passed        = tb_pass & page_ok;
   assign closing = passed | att_mask[3];
 
   // Register the packet reader's offer
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -60,6 +60,12 @@ with ``$readmemh``. A file that has noth
      - the terminated-path metric (4 hex digits), the six data words as in record
        words 3 to 8, and 1 when the attempt passes
 
+A case whose clk_fe reset reaches the core while it reads a configuration packet also
+has ``NAME.cut.hex``, which the bench does not read. Each line gives the index of that
+packet's last stimulus word and the number of its writes that apply, in hex. The model
+takes only those writes, because where the reset cuts the packet depends on the core's
+cycles, which the model does not follow.
+
 A word is held on ``smp_data`` with ``smp_valid`` high until the block takes it.
 
 What the bench compares
@@ -146,6 +152,14 @@ tag.
        ``TSC`` in one packet (0x71), early decoding switched off for block 0x72 and
        on again between its bursts, a training sequence change between the bursts of
        block 0x73, and writes with bits above the register widths (0x74 and 0x75).
+       ``PAGE_THR`` is set to 27, which equals the metric of every attempt of block
+       0x76, so its early attempts fail and it passes after position 3. Block 0x7A
+       repeats it in the other bank half. Block 0x7D repeats it after a packet in
+       which a ``TSC`` write follows the ``PAGE_THR`` write, so the threshold register
+       is clocked twice after its load, where the packet before block 0x76 clocks it
+       once. Block 0x77,
+       with early decoding off, ends at block 0x74 and its final attempt passes with
+       a metric of 46, over the threshold.
    * - ``malformed``
      - A stray word and a burst that ends early (block 0x80), a burst without its last
        mark and a header inside an open burst (0x81), two configuration packets whose
@@ -161,7 +175,11 @@ tag.
    * - ``fe_reset``
      - A clk_fe reset inside a burst of block 0xB0, which keeps its failed attempt and
        then passes with position 2 missing. A second reset inside a configuration
-       packet, which is lost, and a third just before the header of block 0xB2.
+       packet, which is lost, and a third just before the header of block 0xB2. A
+       fourth comes two clk_fe cycles after a packet of eight ``PAGE_THR`` writes that
+       alternate between 0 and 0xFFFF, and reaches the core while it takes the sixth.
+       That write is dropped with the rest, so ``PAGE_THR`` is left at 0 and block 0xB3
+       passes only after position 3.
    * - ``core_reset``
      - A clk_core reset inside a burst of block 0xC1, which is dropped without a
        record, after ``TSC`` was set to 2 and early decoding was switched off. Block
