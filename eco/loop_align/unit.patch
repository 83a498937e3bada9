diff -ruN a/tests/unit/capture/Makefile b/tests/unit/capture/Makefile
--- a/tests/unit/capture/Makefile
+++ b/tests/unit/capture/Makefile
@@ -5,17 +5,18 @@
           dpd_obs_fifo.sv dpd_sync.sv) $(ROOT)/rtl/macros/fakeram_256x64.v
 BENCH  := capture_tb.sv
 VFLAGS := --binary --timing -j 2 --top-module capture_tb -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
-CASES3 := gated continuous short_rows underflow overflow
+CASES3 := gated continuous short_rows underflow overflow align_half align_late align_saturate
 CASES4 := taps4
 
 .PHONY: run cases clean
 
-run: $(BUILD)/taps3/Vcapture_tb $(BUILD)/taps4/Vcapture_tb
+# The cases are written again on every run, since they follow model/capture.py
+run: cases $(BUILD)/taps3/Vcapture_tb $(BUILD)/taps4/Vcapture_tb
 	@rm -f $(BUILD)/run.log
 	@for c in $(CASES3); do $(BUILD)/taps3/Vcapture_tb +verilator+error+limit+100 +case=$$c +cases=$(CURDIR)/cases >> $(BUILD)/run.log; done
 	@for c in $(CASES4); do $(BUILD)/taps4/Vcapture_tb +verilator+error+limit+100 +case=$$c +cases=$(CURDIR)/cases >> $(BUILD)/run.log; done
 	@grep -E "^case|CAPTURE UNIT|Error|rows taken|first popped|capture ended" $(BUILD)/run.log
-	@test $$(grep -c "CAPTURE UNIT PASS" $(BUILD)/run.log) -eq 6
+	@test $$(grep -c "CAPTURE UNIT PASS" $(BUILD)/run.log) -eq $(words $(CASES3) $(CASES4))
 
 cases:
 	python3 make_cases.py
diff -ruN a/tests/unit/capture/capture_tb.sv b/tests/unit/capture/capture_tb.sv
--- a/tests/unit/capture/capture_tb.sv
+++ b/tests/unit/capture/capture_tb.sv
@@ -16,8 +16,9 @@
   // Case files
   string       case_name;
   string       case_dir;
-  logic [31:0] case_config [13];
+  logic [31:0] case_config [16];
   logic [31:0] reference_stream [REFERENCE_LENGTH];
+  logic [31:0] filtered_reference [512];
   logic [47:0] observation_stream [OBSERVATION_LENGTH];
   logic [31:0] rounded_stream [OBSERVATION_LENGTH];
   logic [479:0] expected_rows [ROW_LINES];
@@ -94,6 +95,8 @@
   logic         obs_wr_rst_n = 1'b0;
   logic         div4_edge;
   logic [31:0]  ref_data = '0;
+  logic [31:0]  ref_previous = '0;
+  logic [95:0]  align_filter = '0;
   logic         capture_start = 1'b0;
   logic         rows_start = 1'b0;
   logic         fifo_flush;
@@ -153,6 +156,8 @@
     .rst_n               (~capture_reset),
     .div4_edge           (div4_edge),
     .ref_data            (ref_data),
+    .ref_previous        (ref_previous),
+    .align_filter        (align_filter),
     .loop_delay          (loop_delay_config[9:0]),
     .align_offset        (align_config[4:0]),
     .row_count           (row_count_config[9:0]),
@@ -210,6 +215,7 @@
   // Reference source: the value after clk_root edge n is reference_stream[n]
   always @(posedge clk_root) begin
     ref_data <= (root_count < REFERENCE_LENGTH) ? reference_stream[root_count] : 32'd0;
+    ref_previous <= ref_data;
   end
 
   // Observation source
@@ -347,6 +353,7 @@
     $readmemh({case_dir, "/", case_name, ".ref.hex"}, reference_stream);
     $readmemh({case_dir, "/", case_name, ".obs.hex"}, observation_stream);
     $readmemh({case_dir, "/", case_name, ".round.hex"}, rounded_stream);
+    $readmemh({case_dir, "/", case_name, ".filtered.hex"}, filtered_reference);
     $readmemh({case_dir, "/", case_name, ".rows.hex"}, expected_rows);
     taps_config = case_config[0];
     loop_delay_config = case_config[1];
@@ -361,6 +368,7 @@
     command_edge = case_config[10];
     expect_good = case_config[11];
     row_total = case_config[12];
+    align_filter = {case_config[15], case_config[14], case_config[13]};
     void'($value$plusargs("phase_ps=%d", phase_ps));
     void'($value$plusargs("ppm=%d", ppm));
     case_loaded = 1'b1;
@@ -369,8 +377,9 @@
       $display("CAPTURE UNIT FAIL");
       $finish;
     end
-    $display("case %s: TAPS %0d, LOOP_DELAY %0d, ALIGN_OFFSET %0d, ROW_COUNT %0d, mode %0d, clk_obs %0d ppm",
-             case_name, TAPS, loop_delay_config, align_config, row_count_config, mode, ppm);
+    $display("case %s: TAPS %0d, LOOP_DELAY %0d, ALIGN_OFFSET %0d, ROW_COUNT %0d, mode %0d, clk_obs %0d ppm,",
+             case_name, TAPS, loop_delay_config, align_config, row_count_config, mode, ppm,
+             " align_filter %h", align_filter);
 
     // Reset release
     repeat (10) @(posedge clk_root);
@@ -466,9 +475,8 @@
       candidate = first_index - first_candidate;
       for (int i = 0; i < 512; i++) begin
         window_read(1'b0, i, error, data);
-        if (error || data !== reference_stream[command_index + 2 * i + 1]) begin
-          $error("reference sample %0d: err %b data %h expected %h", i, error, data,
-                 reference_stream[command_index + 2 * i + 1]);
+        if (error || data !== filtered_reference[i]) begin
+          $error("reference sample %0d: err %b data %h expected %h", i, error, data, filtered_reference[i]);
           errors++;
         end
         window_read(1'b1, i, error, data);
diff -ruN a/tests/unit/capture/make_cases.py b/tests/unit/capture/make_cases.py
--- a/tests/unit/capture/make_cases.py
+++ b/tests/unit/capture/make_cases.py
@@ -19,15 +19,30 @@
 CONTINUOUS = 1
 STALL = 2
 
+RESET = capture.RESET_FILTER
+SATURATING = (-32768,) * capture.FILTER_TAPS
+
 CASES = [
     # name, taps, loop_delay, align_offset, row_count, mode, ppm, phase_ps, stall_after,
-    # first candidate, candidates, command_edge, good
-    ("gated", 3, 8, 0, 1023, GATED, 100, 300, 0, 0, 1, 400, True),
-    ("continuous", 3, 40, 13, 24, CONTINUOUS, -100, 1130, 0, 180, 16, 400, True),
-    ("short_rows", 3, 3, 31, 5, GATED, 0, 700, 0, 0, 1, 400, True),
-    ("underflow", 3, 20, 0, 16, STALL, 0, 500, 300, 0, 1, 400, False),
-    ("overflow", 3, 8, 0, 16, CONTINUOUS, -5000, 900, 0, 0, 1, 400, False),
-    ("taps4", 4, 20, 31, 1023, GATED, -100, 100, 0, 0, 1, 400, True),
+    # first candidate, candidates, command_edge, good, alignment filter
+    ("gated", 3, 8, 0, 1023, GATED, 100, 300, 0, 0, 1, 400, True, RESET),
+    ("continuous", 3, 40, 13, 24, CONTINUOUS, -100, 1130, 0, 180, 16, 400, True, RESET),
+    ("short_rows", 3, 3, 31, 5, GATED, 0, 700, 0, 0, 1, 400, True, RESET),
+    ("underflow", 3, 20, 0, 16, STALL, 0, 500, 300, 0, 1, 400, False, RESET),
+    ("overflow", 3, 8, 0, 16, CONTINUOUS, -5000, 900, 0, 0, 1, 400, False, RESET),
+    ("taps4", 4, 20, 31, 1023, GATED, -100, 100, 0, 0, 1, 400, True, RESET),
+    ("align_half", 3, 8, 0, 1023, GATED, 100, 300, 0, 0, 1, 400, True, capture.alignment_coefficients(0.5)),
+    ("align_late", 3, 12, 5, 1023, GATED, -100, 1500, 0, 0, 1, 402, True, capture.alignment_coefficients(1.37)),
+    ("align_saturate", 3, 8, 2, 64, GATED, 0, 900, 0, 0, 1, 400, True, SATURATING),
+]
+
+# Full-scale stretches of dac_out go into the filtered cases, so that the filter sums reach their
+# largest values of either sign (3 x 2^31 with every tap at -2)
+FULL_SCALE = [
+    (600, [0x80008000] * 16),
+    (700, [0x7FFF7FFF] * 16),
+    (800, [0x7FFF7FFF, 0x80008000] * 16),
+    (900, [0x80007FFF] * 16),
 ]
 
 
@@ -56,12 +71,15 @@
 def main():
     rng = random.Random(20240611)
     for (name, taps, loop_delay, align_offset, row_count, mode, ppm, phase_ps, stall_after,
-         first_candidate, candidates, command_edge, good) in CASES:
+         first_candidate, candidates, command_edge, good, coefficients) in CASES:
         scale = rng.choice([1.5e6, 3.0e6, 4.5e6])
         reference_stream = [reference_word(rng) for _ in range(REFERENCE_LENGTH)]
         observation_stream = [observation_word(rng, scale) for _ in range(OBSERVATION_LENGTH)]
         rounded = [capture.round_observation(word) for word in observation_stream]
-        reference = capture.reference_buffer(reference_stream, command_edge)
+        if tuple(coefficients) != RESET:
+            for start, values in FULL_SCALE:
+                reference_stream[start:start + len(values)] = values
+        reference = capture.reference_buffer(reference_stream, command_edge, coefficients)
 
         expected_rows = []
         row_total = 0
@@ -74,11 +92,13 @@
 
         config = [taps, loop_delay, align_offset, row_count, mode, ppm & 0xFFFFFFFF, phase_ps,
                   stall_after, first_candidate, candidates, command_edge, int(good), row_total]
+        config += capture.filter_registers(coefficients)
         base = os.path.join(HERE, "cases", name)
         write_hex(base + ".cfg.hex", config, 8)
         write_hex(base + ".ref.hex", reference_stream, 8)
         write_hex(base + ".obs.hex", observation_stream, 12)
         write_hex(base + ".round.hex", rounded, 8)
+        write_hex(base + ".filtered.hex", reference, 8)
         write_hex(base + ".rows.hex", expected_rows or [0], 120)
 
 
