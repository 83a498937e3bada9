diff -ruN a/rtl/dpd_actuator.sv b/rtl/dpd_actuator.sv
--- a/rtl/dpd_actuator.sv	2026-12-26 03:11:15.262794267 +0000
+++ b/rtl/dpd_actuator.sv	2026-12-26 03:11:15.268595481 +0000
@@ -16,6 +16,7 @@
   output logic [31:0]          dac_out_data,
   output logic                 dac_out_valid,
   output logic [31:0]          ref_data,
+  output logic [31:0]          ref_previous,
   input  logic                 swap_request,
   output logic                 swap_ack,
   output logic                 bank,
@@ -212,4 +213,9 @@
 
   assign ref_data = dac_out_data;
 
+  // Previous dac_out value, so the capture unit sees both samples of a clk_div2 cycle
+  always_ff @(posedge clk) begin
+    ref_previous <= dac_out_data;
+  end
+
 endmodule
diff -ruN a/rtl/dpd_capture.sv b/rtl/dpd_capture.sv
--- a/rtl/dpd_capture.sv	2026-12-26 03:11:15.264387861 +0000
+++ b/rtl/dpd_capture.sv	2026-12-26 03:11:15.269717552 +0000
@@ -1,6 +1,7 @@
 // Capture of reference and observation samples, and feedback row generation for the engine.
-// A capture writes 512 decimated reference samples and, after flushing the FIFO and waiting for
-// three words, 512 rounded observation samples that start LOOP_DELAY - 8 pops in. A row pass
+// A capture writes 512 decimated reference samples, each the alignment filter's output over six
+// dac_out samples, and, after flushing the FIFO and waiting for three words, 512 rounded
+// observation samples that start LOOP_DELAY - 8 pops in. A row pass
 // then reads one observation and one reference sample per row, shifts the basis terms of the
 // older samples one tap along the row, and lets dpd_basis compute the terms of the new sample.
 `timescale 1ns / 1ps
@@ -12,8 +13,10 @@
   input  logic         rst_n,
   input  logic         div4_edge,
   input  logic [31:0]  ref_data,
+  input  logic [31:0]  ref_previous,
   input  logic [9:0]   loop_delay,
   input  logic [4:0]   align_offset,
+  input  logic [95:0]  align_filter,
   input  logic [9:0]   row_count,
   input  logic         capture_start,
   input  logic         rows_start,
@@ -73,6 +76,16 @@
     return shifted[15:0];
   endfunction
 
+  function automatic logic [15:0] saturate_filter(input logic signed [34:0] sum);
+    logic signed [20:0] shifted;
+    shifted = 21'(sum >>> 14);
+    if (shifted > 21'sd32767)
+      return 16'h7fff;
+    if (shifted < -21'sd32768)
+      return 16'h8000;
+    return shifted[15:0];
+  endfunction
+
   localparam logic [1:0] ROW_READ = 2'd0;
   localparam logic [1:0] ROW_LOAD = 2'd1;
   localparam logic [1:0] ROW_BASIS = 2'd2;
@@ -82,6 +95,7 @@
   logic        rows_accept;
   logic        idle;
   logic [9:0]  ref_index;
+  logic [2:0]  ref_wait;
   logic [9:0]  obs_index;
   logic [9:0]  countdown;
   logic        obs_filling;
@@ -119,7 +133,7 @@
   // The first pop comes in the cycle that shows three words, not one cycle later, because
   // every cycle of delay here adds a word to the occupancy that the write side sees.
   assign fifo_pop = obs_popping | (obs_filling & (fifo_count >= 4'd3));
-  assign ref_sampling = capture_busy & ~ref_index[9];
+  assign ref_sampling = capture_busy & (ref_wait == 3'd0) & ~ref_index[9];
   // Any drop reported after the flush has cost the capture a word, popped or not
   assign obs_failed = capture_busy & ((fifo_pop & fifo_empty) | fifo_overflow_event);
   assign obs_sampling = capture_busy & fifo_pop & ~obs_failed & (countdown == 10'd0);
@@ -214,6 +228,7 @@
   always_ff @(posedge clk) begin
     if (capture_accept) begin
       ref_index <= '0;
+      ref_wait <= 3'd5;
       obs_index <= '0;
       countdown <= (loop_delay >= 10'd8) ? loop_delay - 10'd8 : 10'd0;
     end else if (rows_accept) begin
@@ -221,6 +236,8 @@
       obs_index <= 10'(align_offset);
       countdown <= row_count;
     end else if (capture_busy) begin
+      if (ref_wait != 3'd0)
+        ref_wait <= ref_wait - 3'd1;
       if (ref_sampling)
         ref_index <= ref_index_next;
       if (obs_sampling)
@@ -237,13 +254,50 @@
     end
   end
 
+  // Alignment filter
+  // The delay line takes two dac_out values at every edge of the unit's clock, the command edge
+  // included, so after edge E0 + 3 + i it holds v(m + 4) to v(m - 2) of reference sample i, and
+  // taps 0 to 5 read v(m + 3) to v(m - 2). The products take a stage of their own.
+  logic [31:0]        ref_line [7];
+  logic signed [31:0] ref_product [2][6];
+  logic [31:0]        ref_filtered;
+
+  always_ff @(posedge clk) begin
+    ref_line[0] <= ref_data;
+    ref_line[1] <= ref_previous;
+    for (int k = 2; k < 7; k++)
+      ref_line[k] <= ref_line[k - 2];
+  end
+
+  for (genvar j = 0; j < 6; j++) begin : g_filter_tap
+    logic signed [15:0] coefficient;
+    assign coefficient = align_filter[16 * j +: 16];
+
+    for (genvar p = 0; p < 2; p++) begin : g_part
+      always_ff @(posedge clk)
+        ref_product[p][j] <= coefficient * $signed(ref_line[j + 1][16 * p +: 16]);
+    end
+  end
+
+  for (genvar p = 0; p < 2; p++) begin : g_filter_sum
+    logic signed [34:0] sum;
+    always_comb begin
+      sum = 35'sd8192;
+      for (int j = 0; j < 6; j++)
+        sum += 35'(ref_product[p][j]);
+    end
+
+    always_ff @(posedge clk)
+      ref_filtered[16 * p +: 16] <= saturate_filter(sum);
+  end
+
   // Sample packing
   always_ff @(posedge clk) begin
     if (ref_sampling) begin
       if (ref_index[0])
-        ref_word[63:32] <= ref_data;
+        ref_word[63:32] <= ref_filtered;
       else
-        ref_word[31:0] <= ref_data;
+        ref_word[31:0] <= ref_filtered;
     end
     if (obs_sampling) begin
       if (obs_index[0])
diff -ruN a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv	2026-12-26 03:11:15.263899336 +0000
+++ b/rtl/dpd_regs.sv	2026-12-26 03:11:15.269290813 +0000
@@ -41,6 +41,7 @@
   output logic        capture_reset_bit,
   output logic [9:0]  loop_delay,
   output logic [4:0]  align_offset,
+  output logic [95:0] align_filter,
   output logic [9:0]  row_count,
   output logic [9:0]  fit_rows,
   output logic [3:0]  forget_k,
@@ -97,6 +98,9 @@
   localparam logic [3:0] REG_FIT_ROWS = 4'h9;
   localparam logic [3:0] REG_FORGET_K = 4'hA;
   localparam logic [3:0] REG_ROWS_TAKEN = 4'hB;
+  localparam logic [3:0] REG_ALIGN_FILTER0 = 4'hC;
+  localparam logic [3:0] REG_ALIGN_FILTER1 = 4'hD;
+  localparam logic [3:0] REG_ALIGN_FILTER2 = 4'hE;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -190,7 +194,7 @@
 
   // Address decode
   // Unaligned addresses decode as unmapped, so they get SLVERR.
-  assign in_local = request_aligned & (request_addr[15:6] == 10'd0) & (request_addr[5:2] <= REG_ROWS_TAKEN);
+  assign in_local = request_aligned & (request_addr[15:6] == 10'd0) & (request_addr[5:2] <= REG_ALIGN_FILTER2);
   assign in_ref_window = request_aligned & (request_addr[15:11] == 5'b00010);
   assign in_obs_window = request_aligned & (request_addr[15:11] == 5'b00011);
   assign in_table_window = request_aligned & (request_addr[15:10] == 6'b001000);
@@ -271,6 +275,13 @@
               REG_FORGET_K: begin
                 axi_bresp <= RESP_OKAY;
               end
+              // The filter acts on every reference sample, so it must not change during a capture
+              REG_ALIGN_FILTER0,
+              REG_ALIGN_FILTER1,
+              REG_ALIGN_FILTER2: begin
+                if (!capture_busy)
+                  axi_bresp <= RESP_OKAY;
+              end
               REG_COMMAND: begin
                 if (!command_single) begin
                   axi_bresp <= RESP_SLVERR;
@@ -419,6 +430,7 @@
       row_count <= 10'd256;
       fit_rows <= 10'd128;
       forget_k <= 4'd8;
+      align_filter <= {16'd0, 16'd0, 16'h4000, 16'd0, 16'd0, 16'd0};
     end else if (local_write) begin
       case (local_index)
         REG_CONTROL: begin
@@ -433,6 +445,9 @@
         REG_ROW_COUNT: row_count <= request_data[9:0];
         REG_FIT_ROWS: fit_rows <= request_data[9:0];
         REG_FORGET_K: forget_k <= request_data[3:0];
+        REG_ALIGN_FILTER0: if (!capture_busy) align_filter[31:0] <= request_data;
+        REG_ALIGN_FILTER1: if (!capture_busy) align_filter[63:32] <= request_data;
+        REG_ALIGN_FILTER2: if (!capture_busy) align_filter[95:64] <= request_data;
         default: begin
         end
       endcase
@@ -498,6 +513,9 @@
       REG_FIT_ROWS: local_rdata = {22'd0, fit_rows};
       REG_FORGET_K: local_rdata = {28'd0, forget_k};
       REG_ROWS_TAKEN: local_rdata = {16'd0, rows_taken};
+      REG_ALIGN_FILTER0: local_rdata = align_filter[31:0];
+      REG_ALIGN_FILTER1: local_rdata = align_filter[63:32];
+      REG_ALIGN_FILTER2: local_rdata = align_filter[95:64];
       default: local_rdata = 32'd0;
     endcase
   end
diff -ruN a/rtl/sardoal_dpd.sv b/rtl/sardoal_dpd.sv
--- a/rtl/sardoal_dpd.sv	2026-12-26 03:11:15.264038627 +0000
+++ b/rtl/sardoal_dpd.sv	2026-12-26 03:11:15.269399166 +0000
@@ -73,12 +73,14 @@
   logic       capture_reset_bit;
   logic [9:0] loop_delay;
   logic [4:0] align_offset;
+  logic [95:0] align_filter;
   logic [9:0] row_count;
   logic [9:0] fit_rows;
   logic [3:0] forget_k;
 
   // Actuator and tables
   logic [31:0]        ref_data;
+  logic [31:0]        ref_previous;
   logic               swap_request;
   logic               swap_ack;
   logic               bank;
@@ -222,6 +224,7 @@
     .capture_reset_bit (capture_reset_bit),
     .loop_delay        (loop_delay),
     .align_offset      (align_offset),
+    .align_filter      (align_filter),
     .row_count         (row_count),
     .fit_rows          (fit_rows),
     .forget_k          (forget_k),
@@ -264,6 +267,7 @@
     .dac_out_data  (dac_out_data),
     .dac_out_valid (dac_out_valid),
     .ref_data      (ref_data),
+    .ref_previous  (ref_previous),
     .swap_request  (swap_request),
     .swap_ack      (swap_ack),
     .bank          (bank),
@@ -352,8 +356,10 @@
     .rst_n               (capture_rst_n),
     .div4_edge           (div4_edge),
     .ref_data            (ref_data),
+    .ref_previous        (ref_previous),
     .loop_delay          (loop_delay),
     .align_offset        (align_offset),
+    .align_filter        (align_filter),
     .row_count           (row_count),
     .capture_start       (capture_start),
     .rows_start          (rows_start),
