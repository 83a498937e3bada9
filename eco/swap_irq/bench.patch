diff -ruN a/tests/tb/bench_flows.svh b/tests/tb/bench_flows.svh
--- a/tests/tb/bench_flows.svh	2026-12-23 20:41:29.228752261 +0000
+++ b/tests/tb/bench_flows.svh	2026-12-23 20:41:29.230677321 +0000
@@ -1059,7 +1059,7 @@
         loop_delay_now = random_range(8, 20);
         write_register(LOOP_DELAY, loop_delay_now);
       end
-      1: write_register(IRQ_ENABLE, random_range(0, 7));
+      1: write_register(IRQ_ENABLE, random_range(0, 15));
       2: write_register(FORGET_K, random_range(4, 12));
       3: begin
         logic [31:0] status;
@@ -1248,7 +1248,7 @@
     logic [15:0] addresses [6];
     logic [31:0] masks [6];
     addresses = '{LOOP_DELAY, ALIGN_OFFSET, ROW_COUNT, FIT_ROWS, FORGET_K, IRQ_ENABLE};
-    masks = '{32'h3ff, 32'h1f, 32'h3ff, 32'h3ff, 32'hf, 32'h7};
+    masks = '{32'h3ff, 32'h1f, 32'h3ff, 32'h3ff, 32'hf, 32'hf};
     /*verilator unroll_disable*/
     for (int r = 0; r < 6; r++) begin
       /*verilator unroll_disable*/
diff -ruN a/tests/tb/bench_swap_irq.svh b/tests/tb/bench_swap_irq.svh
--- a/tests/tb/bench_swap_irq.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/tb/bench_swap_irq.svh	2026-12-23 20:41:29.230829507 +0000
@@ -0,0 +1,512 @@
+// Release 1.1 tests of IRQ_STATUS and IRQ_ENABLE bit 3 (swap_done), included inside sardoal_dpd_tb
+
+localparam int SWAP_DONE = 3;
+localparam logic [31:0] SWAP_DONE_BIT = 32'h8;
+localparam int SWEEP_FITS = 4;
+localparam int SWEEP_ROWS = 16;
+localparam int REFILL_LIMIT = 120000;
+localparam int STREAM_LEAD = 404;
+localparam int STREAM_LIMIT = 2000;
+localparam int STREAM_WRITES = 512;
+
+// irq edges at the monitor's sample point
+bit irq_watch;
+bit irq_previous;
+int irq_rises;
+longint irq_rise_cycle;
+longint irq_fall_cycle;
+
+always @(cycle_done) begin
+  if (irq_watch && s_irq && root_rise == NEVER && cycle > root_fall)
+    fail($sformatf("irq high in cycle %0d during rst_n", cycle));
+  if (s_irq !== irq_previous) begin
+    if (s_irq) begin
+      irq_rises++;
+      irq_rise_cycle = cycle;
+    end else begin
+      irq_fall_cycle = cycle;
+    end
+    // rst_n masks irq at once; every other change comes from the axi_aclk register
+    if (irq_watch && cycle != last_axi_cycle && !(!s_irq && cycle == root_fall + 1))
+      fail($sformatf("irq changed to %b in cycle %0d, not at an axi_aclk edge", s_irq, cycle));
+    irq_previous = s_irq;
+  end
+end
+
+// Reads of IRQ_STATUS and IRQ_ENABLE, with bits 31:4 at 0
+task automatic read_irq_register(input logic [15:0] address, output logic [31:0] value, input string what);
+  read_register(address, value);
+  if (value[31:4] !== 28'h0)
+    fail($sformatf("%s: register %04h reads %08h, bits 31:4 not 0", what, address, value));
+endtask
+
+task automatic expect_swap_done(input bit level, input string what);
+  logic [31:0] value;
+  read_irq_register(IRQ_STATUS, value, what);
+  if (value[SWAP_DONE] !== level)
+    fail($sformatf("%s: IRQ_STATUS %0h, swap_done %b expected", what, value, level));
+endtask
+
+task automatic expect_irq(input bit level, input string what);
+  wait_cycles(6);
+  if (s_irq !== level)
+    fail($sformatf("%s: irq %b, expected %b", what, s_irq, level));
+endtask
+
+// COMMAND.table_swap with swap_done checked on both sides of the flip. Once STATUS shows the new bank, every
+// later read of IRQ_STATUS must show the bit.
+task automatic commanded_swap(input string what);
+  expect_swap_done(1'b0, {what, ", before the command"});
+  software_swap(what);
+  expect_swap_done(1'b1, {what, ", after STATUS shows the new bank"});
+endtask
+
+// Rows of the last capture with auto_swap, up to the start of the refill
+task automatic start_auto_fit(input string what, output bit bank);
+  bit valid;
+  read_bank(valid, bank);
+  forget_half(!bank);
+  write_register(FIT_ROWS, SWEEP_ROWS);
+  write_register(ROW_COUNT, SWEEP_ROWS);
+  write_register(CONTROL, ENGINE_ENABLE | AUTO_SWAP);
+  wait_write_phase(0);
+  write_register(COMMAND, ROWS_START);
+  wait_status(ENGINE_REFILL, 1'b1, SWEEP_ROWS * 1200 + 4000, {what, ": refill start"});
+endtask
+
+// The checker follows STATUS while tx_in is idle
+task automatic follow_bank(output bit bank);
+  bit valid;
+  read_bank(valid, bank);
+  cfg_valid = valid;
+  cfg_bank = bank;
+  next_pending = 1'b0;
+endtask
+
+// Writes of 1 to swap_done back to back until irq has risen and fallen once. With equal spacing, an irq pulse
+// that lasts exactly one spacing means that the swap met a clearing write, which left the bit set.
+task automatic clear_stream(input int delay, input string what, output bit seen, output int pulse,
+                            output int spacing);
+  longint accepts [STREAM_WRITES];
+  int count;
+  int rises;
+  longint start;
+  rises = irq_rises;
+  seen = 1'b0;
+  pulse = 0;
+  spacing = 0;
+  count = 0;
+  wait_cycles(delay);
+  start = cycle;
+  while (cycle - start < STREAM_LIMIT && count < STREAM_WRITES) begin
+    write_register(IRQ_STATUS, SWAP_DONE_BIT);
+    accepts[count] = last_accept_cycle;
+    count++;
+    if (irq_rises > rises && irq_fall_cycle > irq_rise_cycle) begin
+      seen = 1'b1;
+      break;
+    end
+  end
+  if (!seen) begin
+    if (irq_rises > rises)
+      fail($sformatf("%s: irq rose in cycle %0d and stayed high through %0d writes of 1 to swap_done", what,
+                     irq_rise_cycle, count));
+    return;
+  end
+  if (irq_rises != rises + 1)
+    fail($sformatf("%s: irq rose %0d times during the stream", what, irq_rises - rises));
+  pulse = int'(irq_fall_cycle - irq_rise_cycle);
+  spacing = count > 1 ? int'(accepts[1] - accepts[0]) : 0;
+  for (int k = 2; k < count; k++)
+    if (accepts[k] - accepts[k - 1] != spacing) begin
+      fail($sformatf("%s: clearing writes %0d and %0d cycles apart, the sweep needs equal spacing", what, spacing,
+                     accepts[k] - accepts[k - 1]));
+      break;
+    end
+endtask
+
+// Auto swaps. The first is timed from the start of its refill, and each later one is met by a stream of clearing
+// writes from shortly before that time. Each fit moves the stream by the part of a spacing that the last pulse fell
+// short of, so the swap lands on a clearing write within a few fits.
+task automatic same_cycle_sweep();
+  longint refill_to_swap;
+  int delay;
+  int hits;
+  int misses;
+  refill_to_swap = -1;
+  delay = 0;
+  hits = 0;
+  misses = 0;
+  for (int f = 0; f < SWEEP_FITS && hits == 0; f++) begin
+    string what;
+    bit bank;
+    bit new_bank;
+    bit seen;
+    int pulse;
+    int spacing;
+    longint refill_seen;
+    int rises;
+    what = $sformatf("auto swap %0d", f);
+    rises = irq_rises;
+    start_auto_fit(what, bank);
+    refill_seen = cycle;
+    if (refill_to_swap < 0) begin
+      wait_irq_status(SWAP_DONE, REFILL_LIMIT, {what, ": swap_done"});
+      if (irq_rises != rises + 1) begin
+        fail($sformatf("%s: irq rose %0d times for one swap", what, irq_rises - rises));
+        break;
+      end
+      refill_to_swap = irq_rise_cycle - refill_seen;
+      note($sformatf("%s: irq rises %0d cycles after STATUS showed the refill", what, refill_to_swap));
+      write_register(IRQ_STATUS, SWAP_DONE_BIT);
+      seen = 1'b0;
+    end else begin
+      wait_until(refill_seen + refill_to_swap - STREAM_LEAD);
+      clear_stream(delay, what, seen, pulse, spacing);
+    end
+    wait_status(SWAP_PENDING, 1'b0, 400, {what, ": swap_pending"});
+    follow_bank(new_bank);
+    if (new_bank == bank)
+      fail($sformatf("%s: STATUS.bank stays %0d", what, bank));
+    if (f > 0 && !seen) begin
+      fail($sformatf("%s: no swap_done pulse on irq around the refill end, with writes of 1 to the bit", what));
+      break;
+    end
+    if (f > 0) begin
+      note($sformatf("%s: irq high for %0d cycles, clearing writes %0d cycles apart, stream delayed %0d cycles", what,
+                     pulse, spacing, delay));
+      if (pulse == spacing) begin
+        hits++;
+        note($sformatf("%s met a clearing write of IRQ_STATUS.swap_done and stayed set", what));
+      end else if (pulse <= 0 || pulse > spacing) begin
+        fail($sformatf("%s: irq pulse of %0d cycles with clearing writes %0d cycles apart", what, pulse, spacing));
+        break;
+      end else begin
+        misses++;
+        delay += spacing - pulse;
+      end
+    end
+    expect_swap_done(1'b0, {what, ", after the clear"});
+    write_register(IRQ_STATUS, 32'h4);
+  end
+  note($sformatf("same-cycle sweep: %0d swaps met a clearing write, %0d fell between writes", hits, misses));
+  if (hits == 0)
+    fail($sformatf("no auto swap in %0d fits met a clearing write of swap_done", SWEEP_FITS));
+endtask
+
+// The swap_done checks run after another test, so they start from a mid-run rst_n instead of the bring-up
+task automatic check_swap_irq();
+  logic [31:0] patterns [5];
+  int rises;
+  root_reset(last_div4_edge() + 8);
+  first_access_after_rst_n();
+  irq_watch = 1'b1;
+  check_reset_values("after a mid-run rst_n");
+
+  // IRQ_ENABLE bit 3 reads back
+  patterns = '{32'hffff_ffff, SWAP_DONE_BIT, 32'hffff_fff7, random32(), 32'h0};
+  foreach (patterns[p]) begin
+    logic [31:0] value;
+    write_register(IRQ_ENABLE, patterns[p]);
+    read_irq_register(IRQ_ENABLE, value, "IRQ_ENABLE read back");
+    if (value !== (patterns[p] & 32'hf))
+      fail($sformatf("IRQ_ENABLE reads %08h after a write of %08h", value, patterns[p]));
+  end
+  write_register(IRQ_STATUS, 32'hffff_ffff);
+  expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones while clear");
+
+  // Commanded swap with swap_done masked
+  tx_mode = TX_RANDOM;
+  tx_valid_percent = 90;
+  pt_valid_percent = 30;
+  write_register(IRQ_ENABLE, 32'h7);
+  rises = irq_rises;
+  load_tables(0);
+  commanded_swap("first commanded swap");
+  expect_register(IRQ_STATUS, SWAP_DONE_BIT, "IRQ_STATUS after the first commanded swap");
+  expect_irq(1'b0, "swap_done set, not enabled");
+
+  // Writes of 0 leave the bit
+  write_register(IRQ_STATUS, 32'h0);
+  expect_register(IRQ_STATUS, SWAP_DONE_BIT, "IRQ_STATUS after writing 0");
+  write_register(IRQ_STATUS, 32'hffff_fff7);
+  expect_register(IRQ_STATUS, SWAP_DONE_BIT, "IRQ_STATUS after writing 1 to every bit but swap_done");
+  expect_irq(1'b0, "swap_done set, not enabled");
+  if (irq_rises != rises)
+    fail("irq rose with IRQ_ENABLE.swap_done = 0");
+
+  // The enable raises irq, the clear drops it
+  write_register(IRQ_ENABLE, SWAP_DONE_BIT);
+  expect_irq(1'b1, "swap_done set and enabled");
+  write_register(IRQ_ENABLE, 32'h7);
+  expect_irq(1'b0, "swap_done set, enable cleared again");
+  write_register(IRQ_ENABLE, SWAP_DONE_BIT);
+  expect_irq(1'b1, "swap_done set and enabled again");
+  write_register(IRQ_STATUS, SWAP_DONE_BIT);
+  expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 1 to swap_done");
+  expect_irq(1'b0, "swap_done cleared");
+
+  // Second commanded swap with the enable set
+  load_tables(1);
+  rises = irq_rises;
+  commanded_swap("second commanded swap");
+  expect_irq(1'b1, "second commanded swap, enabled");
+  if (irq_rises != rises + 1)
+    fail($sformatf("irq rose %0d times for one swap", irq_rises - rises));
+  write_register(IRQ_STATUS, SWAP_DONE_BIT);
+  expect_irq(1'b0, "swap_done cleared after the second swap");
+
+  // Auto swaps, with tx_in idle while the checker cannot follow the refilled half
+  tx_mode = TX_SIGNAL;
+  checked_capture("capture for the auto swaps");
+  align_offset_now = found_offset;
+  write_register(ALIGN_OFFSET, found_offset);
+  tx_mode = TX_IDLE;
+  pt_valid_percent = 0;
+  write_register(IRQ_STATUS, 32'hf);
+  expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS before the auto swaps");
+  same_cycle_sweep();
+  write_register(CONTROL, 32'h0);
+  write_register(IRQ_ENABLE, 32'h0);
+endtask
+
+task automatic test_swap_irq();
+  bring_up();
+  check_swap_irq();
+endtask
+
+// Reset ---------------------------------------------------------------------------------------------------------------
+
+// A read presented in the cycle rst_n rises is the first accepted access
+task automatic first_irq_read(input logic [15:0] address, input string what);
+  logic [31:0] data;
+  logic [1:0] response;
+  logic [1:0] unused_response;
+  axi_call(1'b0, 1'b1, 16'h0, 32'h0, 4'h0, address, 1'b1, unused_response, response, data);
+  if (last_accept_release_edge + 1 < AXI_FIRST_EDGE)
+    fail($sformatf("%s: read of %04h accepted at axi_aclk edge %0d after rst_n release", what, address,
+                   last_accept_release_edge + 1));
+  if (response !== OKAY || data !== 32'h0)
+    fail($sformatf("%s: first access after rst_n, %04h reads %08h with response %0d, expected 0 and OKAY", what,
+                   address, data, response));
+  loop_delay_now = 8;
+  align_offset_now = 8;
+  have_good_capture = 1'b0;
+endtask
+
+// COMMAND.table_swap written outside the AXI server, since rst_n falls k clk_root cycles after its acceptance and
+// the response may never come
+task automatic swap_cut_by_root_reset(input int k, output bit seen_before);
+  longint accepted;
+  int rises;
+  int edges;
+  while (axi_busy)
+    @(cycle_done);
+  axi_busy = 1'b1;
+  rises = irq_rises;
+  @(posedge axi_aclk);
+  #(2.0 * quarter_ns);
+  axi_awvalid = 1'b1;
+  axi_awaddr = COMMAND;
+  axi_wvalid = 1'b1;
+  axi_wdata = TABLE_SWAP;
+  axi_wstrb = 4'hf;
+  accepted = -1;
+  edges = 0;
+  while (accepted < 0 && edges < AXI_LIMIT) begin
+    @(posedge axi_aclk);
+    edges++;
+    if (s_awvalid && s_wvalid && s_awready && s_wready)
+      accepted = edge_now();
+  end
+  #(2.0 * quarter_ns);
+  axi_awvalid = 1'b0;
+  axi_wvalid = 1'b0;
+  if (accepted < 0) begin
+    fail($sformatf("COMMAND.table_swap before rst_n not accepted in %0d axi_aclk edges", edges));
+    accepted = cycle;
+  end
+  root_reset_at = accepted + k;
+  root_reset_length = 16;
+  wait (!rst_n);
+  seen_before = irq_rises > rises;
+  #(quarter_ns / 4.0);
+  if (irq !== 1'b0)
+    fail($sformatf("irq %b right after rst_n fell", irq));
+  wait_until(root_reset_at + 16);
+  axi_busy = 1'b0;
+endtask
+
+// One rst_n over a commanded swap, with swap_done set before it or not
+task automatic root_reset_trial(input int k, input bit preset);
+  logic [31:0] enable;
+  bit seen;
+  int rises;
+  string what;
+  what = $sformatf("rst_n %0d cycles after COMMAND.table_swap", k);
+  if (preset)
+    what = {what, ", swap_done set"};
+  enable = SWAP_DONE_BIT | 32'(random_range(0, 7));
+  write_register(IRQ_ENABLE, enable);
+  if (preset) begin
+    software_swap({what, ", first swap"});
+    expect_irq(1'b1, {what, ", before rst_n"});
+  end
+  swap_cut_by_root_reset(k, seen);
+  rises = irq_rises;
+  first_irq_read(random_range(0, 1) == 0 ? IRQ_STATUS : IRQ_ENABLE, what);
+  expect_register(IRQ_STATUS, 32'h0, what);
+  expect_register(IRQ_ENABLE, 32'h0, what);
+  expect_register(STATUS, 32'h0, what);
+  wait_cycles(100);
+  expect_register(IRQ_STATUS, 32'h0, {what, ", later"});
+  if (irq_rises != rises)
+    fail($sformatf("%s: irq rose after rst_n fell", what));
+  if (!preset && seen)
+    note($sformatf("%s: swap_done seen on irq before rst_n fell", what));
+  else if (!preset)
+    note($sformatf("%s: swap_done not seen on irq before rst_n fell", what));
+endtask
+
+// One fit with auto_swap and CONTROL.engine_reset written offset cycles from the time the swap took in the timed
+// fit. swap_done must follow STATUS.bank, whether the reset cut the refill short or came after the swap request.
+task automatic engine_reset_trial(input longint refill_to_swap, input int offset, output bit swapped);
+  logic [31:0] value;
+  logic [31:0] status;
+  longint refill_seen;
+  bit bank;
+  bit new_bank;
+  string what;
+  what = $sformatf("engine_reset %0d cycles from the swap", offset);
+  write_register(IRQ_STATUS, 32'hf);
+  start_auto_fit(what, bank);
+  refill_seen = cycle;
+  wait_until(refill_seen + refill_to_swap + offset);
+  control_pulse(ENGINE_RESET, ENGINE_ENABLE | AUTO_SWAP);
+  read_irq_register(IRQ_STATUS, value, {what, ", first access"});
+  read_status(status);
+  if (status[SWAP_PENDING] || status[ENGINE_REFILL])
+    fail($sformatf("%s: STATUS %03h after the engine reset", what, status));
+  follow_bank(new_bank);
+  swapped = new_bank != bank;
+  if (value[SWAP_DONE] != swapped)
+    fail($sformatf("%s: swap_done %b with STATUS.bank %0d -> %0d", what, value[SWAP_DONE], bank, new_bank));
+  expect_swap_done(swapped, {what, ", later"});
+  if (swapped)
+    note($sformatf("%s: the swap completed and set swap_done", what));
+  else
+    note($sformatf("%s: the refill was cut short, no swap and no swap_done", what));
+endtask
+
+// The first trial lands near the refill end of the timed fit. The second moves to the other side, and the third
+// halves the bracket, or moves further out when both gave the same outcome.
+task automatic engine_reset_at_refill_end();
+  longint refill_to_swap;
+  longint refill_seen;
+  int offsets [3];
+  bit swapped [3];
+  bit bank;
+  bit new_bank;
+  write_register(IRQ_STATUS, 32'hf);
+  start_auto_fit("timed fit", bank);
+  refill_seen = cycle;
+  wait_irq_status(SWAP_DONE, REFILL_LIMIT, "timed fit: swap_done");
+  refill_to_swap = irq_rise_cycle - refill_seen;
+  wait_status(SWAP_PENDING, 1'b0, 400, "timed fit: swap_pending");
+  follow_bank(new_bank);
+  if (new_bank == bank)
+    fail("timed fit: STATUS.bank did not change");
+  offsets[0] = -18;
+  engine_reset_trial(refill_to_swap, offsets[0], swapped[0]);
+  offsets[1] = swapped[0] ? offsets[0] - 8 : offsets[0] + 8;
+  engine_reset_trial(refill_to_swap, offsets[1], swapped[1]);
+  if (swapped[1] != swapped[0])
+    offsets[2] = (offsets[0] + offsets[1]) / 2;
+  else
+    offsets[2] = swapped[1] ? offsets[1] - 16 : offsets[1] + 16;
+  engine_reset_trial(refill_to_swap, offsets[2], swapped[2]);
+  if (swapped[0] == swapped[1] && swapped[1] == swapped[2])
+    fail($sformatf("engine resets from %0d to %0d cycles around the swap all %s", offsets[0], offsets[2],
+                   swapped[0] ? "let the swap complete" : "cut the refill short"));
+  write_register(IRQ_STATUS, 32'hf);
+endtask
+
+// Every interrupt is enabled when rst_n falls, so irq is high if the test before left any status bit set
+task automatic check_swap_irq_reset();
+  logic [31:0] value;
+  bit bank;
+  int rises;
+  irq_watch = 1'b1;
+  write_register(IRQ_ENABLE, 32'hf);
+  root_reset(last_div4_edge() + 8);
+  first_irq_read(IRQ_STATUS, "mid-run rst_n");
+  expect_register(IRQ_ENABLE, 32'h0, "after a mid-run rst_n");
+  if (s_irq)
+    fail("irq high after a mid-run rst_n");
+
+  // A refill cut short by CONTROL.engine_reset requests no swap
+  tx_mode = TX_SIGNAL;
+  pt_valid_percent = 40;
+  checked_capture("capture for the engine resets");
+  align_offset_now = found_offset;
+  write_register(ALIGN_OFFSET, found_offset);
+  tx_mode = TX_IDLE;
+  pt_valid_percent = 0;
+  write_register(IRQ_ENABLE, SWAP_DONE_BIT);
+  write_register(IRQ_STATUS, 32'hf);
+  rises = irq_rises;
+  start_auto_fit("refill cut short", bank);
+  control_pulse(ENGINE_RESET, ENGINE_ENABLE | AUTO_SWAP);
+  expect_swap_done(1'b0, "first access after engine_reset in mid-refill");
+  expect_register(IRQ_ENABLE, SWAP_DONE_BIT, "IRQ_ENABLE after engine_reset");
+  wait_cycles(3000);
+  read_status(value);
+  if (value[BANK] != bank || value[SWAP_PENDING] || value[ENGINE_REFILL])
+    fail($sformatf("engine_reset in mid-refill: STATUS %03h, bank was %0d", value, bank));
+  expect_swap_done(1'b0, "3000 cycles after engine_reset in mid-refill");
+  if (irq_rises != rises || s_irq)
+    fail("irq rose after a refill cut short by engine_reset");
+  follow_bank(bank);
+
+  // A swap requested during the engine reset completes and sets swap_done
+  write_register(CONTROL, ENGINE_RESET);
+  load_tables(0);
+  software_swap("software swap during engine_reset");
+  expect_register(IRQ_STATUS, SWAP_DONE_BIT, "IRQ_STATUS after a swap during engine_reset");
+  expect_irq(1'b1, "swap during engine_reset, enabled");
+  write_register(CONTROL, 32'h0);
+  expect_register(IRQ_STATUS, SWAP_DONE_BIT, "first access after engine_reset with swap_done set");
+  expect_register(IRQ_ENABLE, SWAP_DONE_BIT, "IRQ_ENABLE after engine_reset with swap_done set");
+  control_pulse(ENGINE_RESET, 32'h0);
+  expect_register(IRQ_STATUS, SWAP_DONE_BIT, "first access after a minimum engine_reset");
+  expect_register(IRQ_ENABLE, SWAP_DONE_BIT, "IRQ_ENABLE after a minimum engine_reset");
+  expect_irq(1'b1, "swap_done kept through engine_reset");
+  write_register(IRQ_STATUS, SWAP_DONE_BIT);
+  expect_irq(1'b0, "swap_done cleared after engine_reset");
+
+  // CONTROL.engine_reset around the end of a refill
+  engine_reset_at_refill_end();
+  write_register(CONTROL, 32'h0);
+
+  // rst_n over a commanded swap, swept from its acceptance past its acknowledge
+  for (int k = 1; k <= 14; k++) begin
+    root_reset_trial(k, 1'b0);
+    root_reset_trial(k, 1'b1);
+  end
+  root_reset_trial(random_range(1, 14), random_range(0, 1));
+
+  // The first swap after the release needs a request of its own
+  write_register(IRQ_ENABLE, SWAP_DONE_BIT);
+  rises = irq_rises;
+  commanded_swap("first swap after the rst_n sweep");
+  expect_register(IRQ_STATUS, SWAP_DONE_BIT, "IRQ_STATUS after the first swap after rst_n");
+  expect_irq(1'b1, "first swap after rst_n, enabled");
+  if (irq_rises != rises + 1)
+    fail("irq did not rise once for the first swap after rst_n");
+  write_register(IRQ_ENABLE, 32'h0);
+endtask
+
+task automatic test_swap_irq_reset();
+  bring_up();
+  check_swap_irq_reset();
+endtask
diff -ruN a/tests/tb/sardoal_dpd_tb.sv b/tests/tb/sardoal_dpd_tb.sv
--- a/tests/tb/sardoal_dpd_tb.sv	2026-12-23 20:41:29.228853712 +0000
+++ b/tests/tb/sardoal_dpd_tb.sv	2026-12-23 20:41:29.230773502 +0000
@@ -829,6 +829,7 @@
   `include "bench_axi.svh"
   `include "bench_flows.svh"
   `include "bench_engine.svh"
+  `include "bench_swap_irq.svh"
 
   // Run selection
   initial begin
@@ -879,15 +880,23 @@
     case (test_name)
       "workload": test_workload();
       "actuator": test_actuator();
-      "regs": test_regs();
+      "regs": begin
+        test_regs();
+        check_swap_irq();
+      end
       "capture": test_capture();
       "rows": test_rows();
       "reset_root": test_reset_root();
       "reset_obs": test_reset_obs();
       "reset_engine": test_reset_engine();
       "reset_capture": test_reset_capture();
-      "reset_all": test_reset_all();
+      "reset_all": begin
+        test_reset_all();
+        check_swap_irq_reset();
+      end
       "scan": test_scan();
+      "swap_irq": test_swap_irq();
+      "swap_irq_reset": test_swap_irq_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -915,6 +924,10 @@
       "workload": limit_ns = 900000.0;
       "reset_engine": limit_ns = 900000.0;
       "rows": limit_ns = 900000.0;
+      "regs": limit_ns = 900000.0;
+      "reset_all": limit_ns = 900000.0;
+      "swap_irq": limit_ns = 900000.0;
+      "swap_irq_reset": limit_ns = 900000.0;
       default: limit_ns = 500000.0;
     endcase
     #(limit_ns);
