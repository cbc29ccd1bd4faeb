--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -245,7 +245,7 @@ in which they became ready to send.
      - 1 when the attempt passed
    * - 0
      - 18
-     - 0
+     - 1 when the attempt's Fire check passed
    * - 0
      - 17:10
      - longest equalization among the bursts equalized before the attempt, weak bursts
@@ -274,6 +274,13 @@ before a burst with another tag has been
 attempt that ends after its block has ended, pass on the Fire check alone. Only a
 passing attempt closes the block and raises ``rf_ctrl[0]``.
 
+Bit 18 reports the Fire check alone, whatever the guard decided, and bit 19 is never
+set without it. A record with bit 18 set and bit 19 clear comes from an early attempt
+whose Fire check passed with a metric not below ``PAGE_THR``. It is sent when its
+block ends with no further attempt. While ``PAGE_THR`` awaits certification, the
+modem's software can count these records to see how many Fire passes the guard holds
+back.
+
 A burst whose training-correlation peak is below ``ERASE_THR`` is weak. No attempt
 uses it, so its bit in bits 23:20 and its peak in word 2 are 0, and its soft values
 are read as zero. No early attempt runs after a weak burst at position 1 or 2. The
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -362,7 +362,10 @@ False-page guard
    bit of the record and raises ``rf_ctrl[0]``. A Fire check can pass by chance on
    the soft values of two bursts, and the guard keeps such a pass from stopping the
    radio. The default 0xFFFF lets every attempt through, because the metric never
-   exceeds 57,912.
+   exceeds 57,912. Bit 18 of the status word is loaded from the Fire result alone,
+   so a record whose pass the guard held back still shows that its Fire check
+   passed. The modem's software can count these records while ``PAGE_THR`` awaits
+   the network operator's certification.
 
 Closing
    A block closes when an attempt passes or when its attempt after position 3 ends.
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -325,6 +325,9 @@ def case_config(depth):
     stimulus.config([(0x02, 27), (0x01, 2)])
     stimulus.block(0x7D, Block(5712, tsc=2, channel="c", sigma=NOISY_PASS_1))
 
+    # Its first two bursts alone, so that the record of the guarded Fire pass is sent
+    stimulus.block(0x7C, Block(5712, tsc=2, channel="c", sigma=NOISY_PASS_1), (0, 1))
+
     # Final attempt at a new tag with a metric over the threshold
     stimulus.config([(0x00, 0)])
     stimulus.block(0x77, Block(5726, tsc=2, channel="c", sigma=NOISY_PASS_1), (0, 1, 2))
@@ -363,14 +366,15 @@ def case_config(depth):
                 (0x76, 0x3, 0), (0x76, 0x7, 0), (0x76, 0xF, 1),
                 (0x7A, 0x3, 0), (0x7A, 0x7, 0), (0x7A, 0xF, 1),
                 (0x7D, 0x3, 0), (0x7D, 0x7, 0), (0x7D, 0xF, 1),
+                (0x7C, 0x3, 0),
                 (0x77, 0x7, 1),
                 (0x74, 0x0, 0),
                 (0x75, 0x0, 0),
                 (0x78, 0x5, 1),
                 (0x7B, 0x3, 1),
                 (0x79, 0x3, 0), (0x79, 0x7, 0), (0x79, 0x7, 1)]
-    return stimulus, expected, [0x70, 0x71, 0x72, 0x73, 0x76, 0x7A, 0x7D, 0x77, 0x74, 0x75, 0x78, 0x7B,
-                                0x79]
+    return stimulus, expected, [0x70, 0x71, 0x72, 0x73, 0x76, 0x7A, 0x7D, 0x7C, 0x77, 0x74, 0x75, 0x78,
+                                0x7B, 0x79]
 
 
 def case_malformed(depth):
@@ -634,6 +638,8 @@ def main():
         good = good and matched
         if name == "full_scale":
             good = check_full_scale(chip) and good
+        if name == "config":
+            good = check_held_fire_pass(chip, 0x7C) and good
     print("all cases as intended" if good else "some cases not as intended")
     if args.check:
         good = compare_cases(CASES_DIR, committed_dir) and good
@@ -665,5 +671,13 @@ def check_full_scale(chip):
     return saturated == 912 and max(metrics) <= 57912
 
 
+def check_held_fire_pass(chip, tag):
+    statuses = [record[0] for record in chip.records if record[0] >> 24 == tag]
+    good = len(statuses) == 1 and (statuses[0] >> 18) & 1 == 1 and (statuses[0] >> 19) & 1 == 0
+    print("config       block %02x status %s, Fire check passed and held back by the guard: %s" %
+          (tag, " ".join("%08x" % status for status in statuses), "yes" if good else "NO"))
+    return good
+
+
 if __name__ == "__main__":
     sys.exit(main())
--- a/model/pchd_model.py
+++ b/model/pchd_model.py
@@ -391,7 +391,7 @@ def decode(banks, mask, half):
 
     remainder = fire_remainder(inputs[:DATA_BITS + PARITY_BITS])
     return {"metric": metrics[0], "data": inputs[:DATA_BITS], "inputs": inputs,
-            "remainder": remainder, "passed": remainder == FIRE_ONES,
+            "remainder": remainder, "fire": remainder == FIRE_ONES, "passed": remainder == FIRE_ONES,
             "decisions": decisions, "soft": soft}
 
 
@@ -611,6 +611,7 @@ class Chip:
         block.attempted.add(block.mask)
 
         # Guard an early pass with the terminated-path metric
+        # Only the pass is cleared. The Fire result stays, because status bit 18 reports it.
         early = not ended and not last
         guarded = early and result["passed"] and result["metric"] >= self.config["page_thr"]
         if guarded:
@@ -626,8 +627,9 @@ class Chip:
         for position in range(4):
             if (block.mask >> position) & 1:
                 peaks |= block.peaks[position] << (8 * position)
-        record = [(block.tag << 24) | (block.mask << 20) | (int(passed) << 19),
-                  result["metric"], peaks] + data_words(result["data"])
+        status = ((block.tag << 24) | (block.mask << 20) | (int(passed) << 19)
+                  | (int(result["fire"]) << 18))
+        record = [status, result["metric"], peaks] + data_words(result["data"])
 
         self.decodes.append(result)
         self.attempts.append((block.tag << 8) | (block.mask << 4) | (highest << 2)
@@ -686,7 +688,7 @@ def soft_lines(result):
 
 def decode_lines(result):
     return (["%04x" % result["metric"]] + ["%08x" % word for word in data_words(result["data"])]
-            + ["%x" % int(result["passed"])])
+            + ["%x" % (int(result["fire"]) << 1 | int(result["passed"]))])
 
 
 # Command line
--- a/rtl/pchd_seq.sv
+++ b/rtl/pchd_seq.sv
@@ -393,7 +393,8 @@ module pchd_seq (
     end
   end
 
-  assign rec_status = {tag[att_slot], att_mask, passed, 1'b0, att_eq_max, att_count};
+  // Report the Fire check alone in bit 18, so that a pass held back by the guard can be seen
+  assign rec_status = {tag[att_slot], att_mask, passed, tb_pass, att_eq_max, att_count};
   assign rec_pos    = att_last ? 2'd3 : att_mask[2] ? 2'd2 : att_mask[1] ? 2'd1 : 2'd0;
 
 endmodule
--- a/tb/pchd_tb.sv
+++ b/tb/pchd_tb.sv
@@ -468,6 +468,10 @@ module pchd_tb;
         report_error($sformatf("record %0d pass bit %b, attempt %0d gives %b", index, record_buffer[0][19], found,
                                decoded[found * DECODED_LINES + 7][0]));
       end
+      if (record_buffer[0][18] !== decoded[found * DECODED_LINES + 7][1]) begin
+        report_error($sformatf("record %0d Fire bit %b, attempt %0d gives %b", index, record_buffer[0][18], found,
+                               decoded[found * DECODED_LINES + 7][1]));
+      end
       if (record_buffer[1] !== {16'd0, decoded[found * DECODED_LINES][15:0]}) begin
         report_error($sformatf("record %0d metric %08h, expected %04h", index, record_buffer[1], decoded[found * DECODED_LINES][15:0]));
       end
@@ -529,7 +533,9 @@ module pchd_tb;
       records_seen++;
       return;
     end
-    if (record_buffer[0][18] !== 1'b0) report_error($sformatf("record %0d status bit 18 is set", index));
+    if (record_buffer[0][19] === 1'b1 && record_buffer[0][18] !== 1'b1) begin
+      report_error($sformatf("record %0d passed without its Fire check", index));
+    end
     if (record_buffer[1][31:16] !== 16'd0) report_error($sformatf("record %0d metric word %08h", index, record_buffer[1]));
     if (record_buffer[8][31:24] !== 8'd0) report_error($sformatf("record %0d last word %08h", index, record_buffer[8]));
     if (stall_run) begin
@@ -539,8 +545,8 @@ module pchd_tb;
       compare_record(index);
     end
     check_cycle_fields(index, record_buffer[0]);
-    $display("pchd_tb: record %0d tag %02h bursts %b pass %b equalize %0d attempt %0d", index,
-             record_buffer[0][31:24], record_buffer[0][23:20], record_buffer[0][19],
+    $display("pchd_tb: record %0d tag %02h bursts %b pass %b fire %b equalize %0d attempt %0d", index,
+             record_buffer[0][31:24], record_buffer[0][23:20], record_buffer[0][19], record_buffer[0][18],
              record_buffer[0][17:10], record_buffer[0][9:0]);
     records_seen++;
   endfunction
@@ -1077,7 +1083,7 @@ module pchd_tb;
     if (stall_run && attempt_file_total > 0) begin
         decoded[attempt_file_total * DECODED_LINES - 1] = '1;
       $readmemh({base, ".dec.hex"}, decoded);
-      if (decoded[attempt_file_total * DECODED_LINES - 1] > 32'd1) report_error("decoder file shorter than its count");
+      if (decoded[attempt_file_total * DECODED_LINES - 1] > 32'd3) report_error("decoder file shorter than its count");
     end
     $display("pchd_tb: case %s, %0d words, %0d records, %0d attempts, clk_core %0.3f ns", test_name, word_total,
              record_file_total, attempt_file_total, core_period_ns);
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -58,7 +58,8 @@ with ``$readmemh``. A file that has noth
    * - ``NAME.dec.hex``
      - eight an attempt
      - the terminated-path metric (4 hex digits), the six data words as in record
-       words 3 to 8, and 1 when the attempt passes
+       words 3 to 8, and the outcome, with bit 0 set when the attempt passes and bit
+       1 set when its Fire check passes
 
 A case whose clk_fe reset reaches the core while it reads a configuration packet also
 has ``NAME.cut.hex``, which the bench does not read. Each line gives the index of that
@@ -157,7 +158,9 @@ tag.
        repeats it in the other bank half. Block 0x7D repeats it after a packet in
        which a ``TSC`` write follows the ``PAGE_THR`` write, so the threshold register
        is clocked twice after its load, where the packet before block 0x76 clocks it
-       once. Block 0x77,
+       once. Block 0x7C sends only its first two bursts,
+       so the record of its early attempt is sent at block 0x77 with status bit 18
+       set for the Fire check and bit 19 clear for the guard. Block 0x77,
        with early decoding off, ends at block 0x74 and its final attempt passes with
        a metric of 46, over the threshold. ``ERASE_THR`` of 0xAB is over every peak of
        blocks 0x74 and 0x75, so their only attempts run after position 3 with no
