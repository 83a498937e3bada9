diff -ruN a/rtl/dpd_capture.sv b/rtl/dpd_capture.sv
--- a/rtl/dpd_capture.sv
+++ b/rtl/dpd_capture.sv
@@ -120,7 +120,8 @@
   // every cycle of delay here adds a word to the occupancy that the write side sees.
   assign fifo_pop = obs_popping | (obs_filling & (fifo_count >= 4'd3));
   assign ref_sampling = capture_busy & ~ref_index[9];
-  assign obs_failed = capture_busy & fifo_pop & (fifo_empty | fifo_overflow_event);
+  // Any drop reported after the flush has cost the capture a word, popped or not
+  assign obs_failed = capture_busy & ((fifo_pop & fifo_empty) | fifo_overflow_event);
   assign obs_sampling = capture_busy & fifo_pop & ~obs_failed & (countdown == 10'd0);
   assign obs_rounded = {round_observation(fifo_data[47:24]), round_observation(fifo_data[23:0])};
 
@@ -198,7 +199,7 @@
       fifo_flush <= capture_accept;
       if (fifo_flush)
         obs_filling <= 1'b1;
-      else if (fifo_count >= 4'd3)
+      else if (obs_failed || fifo_count >= 4'd3)
         obs_filling <= 1'b0;
       if (obs_filling && fifo_count >= 4'd3)
         obs_popping <= 1'b1;
diff -ruN a/rtl/dpd_engine.sv b/rtl/dpd_engine.sv
--- a/rtl/dpd_engine.sv
+++ b/rtl/dpd_engine.sv
@@ -26,6 +26,7 @@
   output logic [63:0]  tbl_wdata,
   input  logic         tables_writable,
   output logic         refill_done,
+  output logic         finishing,
 
   output logic         r_ce,
   output logic         r_we,
@@ -393,7 +394,6 @@
   // The swap request follows the last table write by two cycles, so that write has reached the
   // macro when the clk_root domain sees the toggle. Refill stays high through the request, so a
   // host swap can never meet it.
-  logic finishing;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/dpd_engine_port.sv b/rtl/dpd_engine_port.sv
--- a/rtl/dpd_engine_port.sv
+++ b/rtl/dpd_engine_port.sv
@@ -17,6 +17,7 @@
   input  logic [63:0]     tbl_wdata,
   output logic            tables_writable,
   input  logic            refill_done,
+  input  logic            refill_finishing,
   input  logic            r_ce,
   input  logic            r_we,
   input  logic [6:0]      r_addr,
@@ -98,12 +99,14 @@
 
   // Coefficients are readable once a refill has run to its end, so a read before the first fit or
   // after a refill cut short by the engine reset gets SLVERR instead of the macro's old contents.
+  // A refill that finished at the engine's last edge before its reset has run to its end, and its
+  // swap request goes out at this edge as well.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       coef_valid <= 1'b0;
       refill_seen <= 1'b0;
     end else begin
-      refill_seen <= refill && !engine_in_reset;
+      refill_seen <= refill && (!engine_in_reset || refill_finishing);
       if (refill) begin
         coef_valid <= 1'b0;
       end else if (refill_seen) begin
diff -ruN a/rtl/dpd_obs_fifo.sv b/rtl/dpd_obs_fifo.sv
--- a/rtl/dpd_obs_fifo.sv
+++ b/rtl/dpd_obs_fifo.sv
@@ -1,8 +1,9 @@
 // Observation FIFO from clk_obs to clk_div2.
-// Eight 48-bit words in flops with 4-bit Gray pointers that cross both ways through dpd_sync.
-// A push attempt into a full FIFO is dropped and toggles overflow_toggle, which the read side
-// turns into a one-cycle overflow_event. A flush moves the read pointer onto the synchronized
-// write pointer, so every word already seen by the read side is dropped.
+// Eight 48-bit words in flops. The write pointer and the read side's count of pops cross as 4-bit
+// Gray codes through dpd_sync, and every change of either is a single step. A flush is a handshake:
+// the write side takes its own pointer as the flush point and treats every word before it as read,
+// and the read side moves its address pointer to that point once the write side has answered. A
+// push attempt into a full FIFO is dropped and toggles overflow_toggle.
 `timescale 1ns / 1ps
 
 module dpd_obs_fifo (
@@ -28,17 +29,31 @@
     return binary;
   endfunction
 
+  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
+    return binary ^ (binary >> 1);
+  endfunction
+
   logic [47:0] storage [8];
   logic [3:0]  wr_gray;
   logic [3:0]  rd_gray;
+  logic        flush_toggle;
+  logic        flush_done_toggle;
+  logic [3:0]  flush_point;
 
   // Write side
   logic [3:0] wr_binary;
   logic [3:0] rd_gray_at_wr;
+  logic [3:0] read_base;
+  logic [3:0] read_at_wr;
+  logic [3:0] used;
+  logic       flush_at_wr;
+  logic       flush_seen;
+  logic       flush_request;
   logic       overflow_toggle;
   logic       full;
   logic       push;
   logic [3:0] wr_binary_next;
+  logic [3:0] wr_binary_after;
 
   dpd_sync #(.WIDTH(4)) u_rd_pointer_sync (
     .clk   (wr_clk),
@@ -47,22 +62,50 @@
     .q     (rd_gray_at_wr)
   );
 
-  assign full = (wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]});
+  dpd_sync #(.WIDTH(1)) u_flush_sync (
+    .clk   (wr_clk),
+    .rst_n (wr_rst_n),
+    .d     (flush_toggle),
+    .q     (flush_at_wr)
+  );
+
+  // The write side counts the read side's pops from read_base, so the jump of the read side's
+  // address pointer never has to cross.
+  assign read_at_wr = read_base + gray_to_binary(rd_gray_at_wr);
+  assign used = wr_binary - read_at_wr;
+  assign full = (used == 4'd8);
   assign push = obs_in_valid & ~full;
   assign wr_binary_next = wr_binary + 4'd1;
+  assign wr_binary_after = push ? wr_binary_next : wr_binary;
+  assign flush_request = flush_at_wr ^ flush_seen;
 
   always_ff @(posedge wr_clk) begin
     if (!wr_rst_n) begin
       wr_binary <= '0;
       wr_gray <= '0;
       overflow_toggle <= 1'b0;
+      read_base <= '0;
+      flush_seen <= 1'b0;
+      flush_point <= '0;
+      flush_done_toggle <= 1'b0;
     end else begin
       if (push) begin
         wr_binary <= wr_binary_next;
-        wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
+        wr_gray <= binary_to_gray(wr_binary_next);
       end
       if (obs_in_valid && full)
         overflow_toggle <= ~overflow_toggle;
+
+      // Flush point: every word up to here is read as far as the write side is concerned
+      flush_seen <= flush_at_wr;
+      if (flush_request) begin
+        flush_point <= wr_binary_after;
+        read_base <= wr_binary_after - gray_to_binary(rd_gray_at_wr);
+      end
+
+      // The answer follows the flush point by a cycle, so a drop toggled before the flush point
+      // reaches the read side no later than the answer.
+      flush_done_toggle <= flush_seen;
     end
   end
 
@@ -79,9 +122,15 @@
   logic [7:0] rd_select;
   logic [3:0] wr_gray_at_rd;
   logic [3:0] wr_binary_at_rd;
+  logic [3:0] available;
   logic [3:0] rd_binary_next;
   logic       overflow_at_rd;
   logic       overflow_seen;
+  logic       flush_done_at_rd;
+  logic       flush_done_seen;
+  logic       flush_done;
+  logic       flushing;
+  logic       popped;
 
   dpd_sync #(.WIDTH(4)) u_wr_pointer_sync (
     .clk   (rd_clk),
@@ -97,10 +146,22 @@
     .q     (overflow_at_rd)
   );
 
+  dpd_sync #(.WIDTH(1)) u_flush_done_sync (
+    .clk   (rd_clk),
+    .rst_n (rd_rst_n),
+    .d     (flush_done_toggle),
+    .q     (flush_done_at_rd)
+  );
+
+  // Right after a flush the synchronized write pointer can still lag the flush point by a word,
+  // which reads as empty.
   assign wr_binary_at_rd = gray_to_binary(wr_gray_at_rd);
-  assign count = wr_binary_at_rd - rd_binary;
-  assign empty = (wr_gray_at_rd == rd_gray);
+  assign available = wr_binary_at_rd - rd_binary;
+  assign count = (flushing || available > 4'd8) ? 4'd0 : available;
+  assign empty = (count == 4'd0);
   assign rd_binary_next = rd_binary + 4'd1;
+  assign flush_done = flush_done_at_rd ^ flush_done_seen;
+  assign popped = pop & ~empty;
 
   // One-hot read select, to keep the pointer decode out of the path into the capture unit
   always_comb begin
@@ -108,7 +169,9 @@
     for (int k = 0; k < 8; k++)
       rd_data = rd_data | (storage[k] & {48{rd_select[k]}});
   end
-  assign overflow_event = overflow_at_rd ^ overflow_seen;
+
+  // Drops toggled before the flush point arrive by the flush-done event, and are not reported
+  assign overflow_event = (overflow_at_rd ^ overflow_seen) & ~flush & ~flushing;
 
   always_ff @(posedge rd_clk) begin
     if (!rd_rst_n) begin
@@ -116,18 +179,54 @@
       rd_gray <= '0;
       rd_select <= 8'd1;
       overflow_seen <= 1'b0;
+      flush_toggle <= 1'b0;
+      flush_done_seen <= 1'b0;
+      flushing <= 1'b0;
     end else begin
       overflow_seen <= overflow_at_rd;
-      if (flush) begin
-        rd_binary <= wr_binary_at_rd;
-        rd_gray <= wr_gray_at_rd;
-        rd_select <= 8'd1 << wr_binary_at_rd[2:0];
-      end else if (pop && !empty) begin
+      flush_done_seen <= flush_done_at_rd;
+
+      // Flush handshake; a flush that meets one in progress waits for it
+      if (flush && !flushing) begin
+        flushing <= 1'b1;
+        flush_toggle <= ~flush_toggle;
+      end else if (flushing && flush_done) begin
+        flushing <= 1'b0;
+        rd_binary <= flush_point;
+        rd_select <= 8'd1 << flush_point[2:0];
+      end
+
+      if (popped) begin
         rd_binary <= rd_binary_next;
-        rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
+        rd_gray <= binary_to_gray(gray_to_binary(rd_gray) + 4'd1);
         rd_select <= {rd_select[6:0], rd_select[7]};
       end
     end
   end
 
+`ifndef SYNTHESIS
+  // Simulation check: each Gray pointer that crosses moves by one bit at most at an edge outside
+  // reset
+  logic [3:0] wr_gray_before;
+  logic [3:0] rd_gray_before;
+  logic       wr_running_before;
+  logic       rd_running_before;
+
+  always_ff @(posedge wr_clk) begin
+    wr_gray_before <= wr_gray;
+    wr_running_before <= wr_rst_n;
+    if (wr_rst_n && wr_running_before)
+      assert ($countones(wr_gray ^ wr_gray_before) <= 1)
+        else $error("wr_gray moved from %b to %b", wr_gray_before, wr_gray);
+  end
+
+  always_ff @(posedge rd_clk) begin
+    rd_gray_before <= rd_gray;
+    rd_running_before <= rd_rst_n;
+    if (rd_rst_n && rd_running_before)
+      assert ($countones(rd_gray ^ rd_gray_before) <= 1)
+        else $error("rd_gray moved from %b to %b", rd_gray_before, rd_gray);
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -440,9 +440,10 @@
   end
 
   // Interrupt sources
-  // A reset engine clears its fit toggle, so the toggle is followed without an event while
-  // CONTROL.engine_reset is set.
-  assign fit_event = div4_edge & (fit_done != fit_done_seen) & ~engine_reset_bit;
+  // fit_done_seen follows the engine's own clk_div4 edge: at a shared edge where the engine
+  // takes its reset, the toggle goes to 0 and so does the copy, so the reset raises no event, and
+  // a toggle from the edge before the reset still does.
+  assign fit_event = div4_edge & (fit_done != fit_done_seen);
   // A swap takes effect at the clk_root edge where the actuator flips bank and takes swap_ack, so
   // swap_pending falls with the bank change. bank_seen holds the bank of the clk_div2 edge before.
   assign swap_event = bank != bank_seen;
@@ -460,7 +461,7 @@
       capture_bad_last <= capture_bad;
       bank_seen <= bank;
       if (div4_edge) begin
-        fit_done_seen <= fit_done;
+        fit_done_seen <= engine_reset_bit ? 1'b0 : fit_done;
       end
       if (local_write && local_index == REG_IRQ_STATUS) begin
         irq_status <= (irq_status & ~request_data[3:0]) | irq_set;
diff -ruN a/rtl/sardoal_dpd.sv b/rtl/sardoal_dpd.sv
--- a/rtl/sardoal_dpd.sv
+++ b/rtl/sardoal_dpd.sv
@@ -133,6 +133,7 @@
   logic [63:0] tbl_wdata;
   logic        tables_writable;
   logic        refill_done;
+  logic        refill_finishing;
   logic        r_ce;
   logic        r_we;
   logic [6:0]  r_addr;
@@ -423,6 +424,7 @@
     .tbl_wdata       (tbl_wdata),
     .tables_writable (tables_writable),
     .refill_done     (refill_done),
+    .finishing       (refill_finishing),
     .r_ce            (r_ce),
     .r_we            (r_we),
     .r_addr          (r_addr),
@@ -447,6 +449,7 @@
     .tbl_wdata       (tbl_wdata),
     .tables_writable (tables_writable),
     .refill_done     (refill_done),
+    .refill_finishing (refill_finishing),
     .r_ce            (r_ce),
     .r_we            (r_we),
     .r_addr          (r_addr),
