--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -136,14 +136,16 @@
   logic        command_single;
 
   logic [31:0] gain_staged;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_set;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_set;
   logic        irq_line;
   logic        capture_done_last;
   logic        capture_bad_last;
   logic        fit_done_seen;
   logic        fit_event;
+  logic        bank_seen;
+  logic        swap_event;
 
   logic        bvalid_reg;
   logic        rvalid_reg;
@@ -411,7 +413,7 @@
       auto_swap <= 1'b0;
       engine_reset_bit <= 1'b0;
       capture_reset_bit <= 1'b0;
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
       loop_delay <= 10'd8;
       align_offset <= 5'd8;
       row_count <= 10'd256;
@@ -425,7 +427,7 @@
           engine_reset_bit <= request_data[2];
           capture_reset_bit <= request_data[3];
         end
-        REG_IRQ_ENABLE: irq_enable <= request_data[2:0];
+        REG_IRQ_ENABLE: irq_enable <= request_data[3:0];
         REG_LOOP_DELAY: loop_delay <= request_data[9:0];
         REG_ALIGN_OFFSET: align_offset <= request_data[4:0];
         REG_ROW_COUNT: row_count <= request_data[9:0];
@@ -441,22 +443,27 @@
   // A reset engine clears its fit toggle, so the toggle is followed without an event while
   // CONTROL.engine_reset is set.
   assign fit_event = div4_edge & (fit_done != fit_done_seen) & ~engine_reset_bit;
-  assign irq_set = {fit_event, capture_bad & ~capture_bad_last, capture_done & ~capture_done_last};
+  // A swap takes effect at the clk_root edge where the actuator flips bank and takes swap_ack, so
+  // swap_pending falls with the bank change. bank_seen holds the bank of the clk_div2 edge before.
+  assign swap_event = bank != bank_seen;
+  assign irq_set = {swap_event, fit_event, capture_bad & ~capture_bad_last, capture_done & ~capture_done_last};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       capture_done_last <= 1'b0;
       capture_bad_last <= 1'b0;
       fit_done_seen <= 1'b0;
-      irq_status <= 3'd0;
+      bank_seen <= 1'b0;
+      irq_status <= 4'd0;
     end else begin
       capture_done_last <= capture_done;
       capture_bad_last <= capture_bad;
+      bank_seen <= bank;
       if (div4_edge) begin
         fit_done_seen <= fit_done;
       end
       if (local_write && local_index == REG_IRQ_STATUS) begin
-        irq_status <= (irq_status & ~request_data[2:0]) | irq_set;
+        irq_status <= (irq_status & ~request_data[3:0]) | irq_set;
       end else begin
         irq_status <= irq_status | irq_set;
       end
@@ -482,8 +489,8 @@
       // STATUS.capture_done reports an ended capture, good or bad
       REG_STATUS: local_rdata = {23'd0, bank, tables_valid, swap_pending, engine_refill, engine_busy,
                                  rows_busy, capture_bad, capture_done | capture_bad, capture_busy};
-      REG_IRQ_STATUS: local_rdata = {29'd0, irq_status};
-      REG_IRQ_ENABLE: local_rdata = {29'd0, irq_enable};
+      REG_IRQ_STATUS: local_rdata = {28'd0, irq_status};
+      REG_IRQ_ENABLE: local_rdata = {28'd0, irq_enable};
       REG_LOOP_DELAY: local_rdata = {22'd0, loop_delay};
       REG_ALIGN_OFFSET: local_rdata = {27'd0, align_offset};
       REG_ROW_COUNT: local_rdata = {22'd0, row_count};
