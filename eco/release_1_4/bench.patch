diff -ruN a/tests/tb/bench_release_1_4.svh b/tests/tb/bench_release_1_4.svh
--- a/tests/tb/bench_release_1_4.svh
+++ b/tests/tb/bench_release_1_4.svh
@@ -0,0 +1,471 @@
+// Release 1.4 tests of the FIFO flush and of the engine reset at a refill end, included inside sardoal_dpd_tb
+
+localparam int FILL_DELAYS = 17;
+localparam int FILL_SAMPLES [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 64, 255, 256, 257, 510, 511};
+localparam int FILL_FIRST_LATE = 8;
+localparam int AFTER_END_FIRST = -4;
+localparam int AFTER_END_LAST = 17;
+localparam int CUT_ROWS = 8;
+localparam int CUT_EDGES [4] = '{-2, -1, 0, 1};
+localparam int CUT_SWAP_IRQ = 8;
+localparam int FIT_DONE = 2;
+localparam int CUT_SETTLE = 400;
+
+// Timed accesses -----------------------------------------------------------------------------------------------------
+
+// Cycle of the latest axi_aclk edge at or before a time
+function automatic longint axi_edge_before(input real at);
+  longint n;
+  n = longint'($floor(at / period_ns));
+  if ((n - last_axi_cycle) % 2 != 0)
+    n--;
+  return n;
+endfunction
+
+// A write presented half a clk_root period after the axi_aclk edge of cycle accept - 4 is seen at the next edge and
+// accepted at the one after, in cycle accept
+task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input longint accept, input string what,
+                           output logic [1:0] response);
+  logic [1:0] unused_response;
+  logic [31:0] unused_data;
+  if ((accept - last_axi_cycle) % 2 != 0 || accept - 4 <= cycle || axi_busy)
+    fail($sformatf("%s: write of %04h cannot be timed for cycle %0d (now %0d)", what, address, accept, cycle));
+  wait_until(accept - 4);
+  #(quarter_ns);
+  axi_call(1'b1, 1'b0, address, data, 4'hf, 16'h0, 1'b1, response, unused_response, unused_data);
+  if (last_accept_cycle != accept)
+    fail($sformatf("%s: write of %04h accepted in cycle %0d, timed for %0d", what, address, last_accept_cycle, accept));
+endtask
+
+// Captures on a filling FIFO -----------------------------------------------------------------------------------------
+
+// Push index of an observation sample of the counting stream, or -1 for a word it never drove
+function automatic longint counted_push(input logic [31:0] sample);
+  if (sample[31] || sample[15])
+    return -1;
+  return longint'({sample[30:16], sample[14:0]});
+endfunction
+
+// First push after a time
+function automatic longint push_after(input real at);
+  longint k;
+  k = pushes - 1;
+  while (k > 0 && k > pushes - PUSH_SIZE + 2 && push_time[int'((k - 1) % PUSH_SIZE)] > at)
+    k--;
+  return k;
+endfunction
+
+// Every good capture holds consecutive stream words. Sample 0 is the first word popped after the flush, so it was
+// pushed no earlier than the synchronized write pointer allows, and within eight words (the FIFO depth) of the
+// command or of the first word the FIFO could take. The stream runs at the nominal rate and the FIFO is popped at
+// every edge, so it is never full during these captures and none may end bad.
+task automatic check_filling_capture(input string what, input longint oldest);
+  logic [31:0] status;
+  longint first;
+  real command_time;
+  real latest;
+  command_time = real'(capture_command_cycle) * period_ns;
+  wait_status(CAPTURE_BUSY, 1'b0, 6000, {what, ": capture end"});
+  read_status(status);
+  if (!status[CAPTURE_DONE] || status[CAPTURE_BAD]) begin
+    fail($sformatf("%s: STATUS %03h, the capture ended bad on a stream that cannot fill the FIFO (command in %0d)",
+                   what, status, capture_command_cycle));
+    return;
+  end
+  first = -1;
+  /*verilator unroll_disable*/
+  for (int s = 0; s < 16; s++) begin
+    logic [31:0] sample;
+    longint word;
+    int k;
+    k = FILL_SAMPLES[s];
+    read_register(OBS_WINDOW + 16'(4 * k), sample);
+    word = counted_push(sample);
+    if (word < 0 || word >= pushes || word < pushes - PUSH_SIZE + 2) begin
+      fail($sformatf("%s: observation sample %0d reads %08h, not a word of the stream", what, k, sample));
+      return;
+    end
+    if (k == 0) begin
+      first = word;
+      continue;
+    end
+    if (word != first + k) begin
+      fail($sformatf("%s: observation sample %0d is stream word %0d, sample 0 word %0d (pushed at %.3f ns): %0d lost",
+                     what, k, word, first, push_time[int'(first % PUSH_SIZE)], word - first - k));
+      return;
+    end
+    if (!push_valid[int'(word % PUSH_SIZE)])
+      fail($sformatf("%s: observation sample %0d is word %0d, pushed with obs_in_valid = 0", what, k, word));
+  end
+  if (!push_valid[int'(first % PUSH_SIZE)])
+    fail($sformatf("%s: observation sample 0 is word %0d, pushed with obs_in_valid = 0", what, first));
+  if (oldest >= 0 && first < oldest)
+    fail($sformatf("%s: observation sample 0 is word %0d, before word %0d, the first the FIFO could take", what, first,
+                   oldest));
+  if (push_time[int'(first % PUSH_SIZE)] < command_time - 4.0 * obs_period_ns)
+    fail($sformatf("%s: observation sample 0 was pushed %.3f ns before the capture_start edge, older than the flush",
+                   what, command_time - push_time[int'(first % PUSH_SIZE)]));
+  latest = command_time;
+  if (oldest >= 0 && push_time[int'(oldest % PUSH_SIZE)] > latest)
+    latest = push_time[int'(oldest % PUSH_SIZE)];
+  if (push_time[int'(first % PUSH_SIZE)] > latest + real'(FILL_FIRST_LATE) * obs_period_ns)
+    fail($sformatf("%s: observation sample 0 was pushed %.3f ns after the first word it could take, words were lost",
+                   what, push_time[int'(first % PUSH_SIZE)] - latest));
+endtask
+
+// obs_rst_n, then capture_start accepted delay axi_aclk edges after the release (delay 0 is the last edge before it)
+task automatic capture_after_obs_reset(input int delay, output int seen);
+  logic [1:0] response;
+  real rise;
+  longint accept;
+  longint oldest;
+  string what;
+  what = $sformatf("capture %0d axi_aclk edges after obs_rst_n", delay);
+  obs_reset_at = cycle + 2;
+  wait (obs_resetting && obs_reset_edges >= 3);
+  rise = $realtime + 5.25 * obs_period_ns;
+  accept = axi_edge_before(rise) + 2 * delay;
+  timed_write(COMMAND, CAPTURE_START, accept, what, response);
+  capture_command_cycle = last_accept_cycle;
+  if (response !== OKAY)
+    fail($sformatf("%s: COMMAND.capture_start answered %0d", what, response));
+  wait (!obs_resetting);
+  if (obs_rise_time - rise > 0.01 || rise - obs_rise_time > 0.01)
+    fail($sformatf("%s: obs_rst_n rose at %.3f ns, expected %.3f ns", what, obs_rise_time, rise));
+  seen = int'((last_accept_cycle - axi_edge_before(obs_rise_time)) / 2);
+  wait_cycles(8);
+  oldest = push_after(obs_rise_time) + 2;
+  check_filling_capture(what, oldest);
+endtask
+
+// A capture that waits for a stopped stream is cut by capture_reset. The stream returns at a clk_obs edge, and
+// capture_start is accepted delay axi_aclk edges after the first word offered.
+task automatic capture_after_restart(input int delay, output int seen);
+  logic [1:0] response;
+  real next_rise;
+  real restart;
+  longint accept;
+  longint oldest;
+  string what;
+  what = $sformatf("capture %0d axi_aclk edges after the stream restarts", delay);
+  obs_stream_on = 1'b0;
+  wait_cycles(20);
+  write_register(COMMAND, CAPTURE_START);
+  wait_cycles(40);
+  control_pulse(CAPTURE_RESET, 32'h0);
+
+  // The stream restarts at a clk_obs edge at least 12 cycles ahead
+  next_rise = obs_next_ns > $realtime ? obs_next_ns : obs_next_ns + obs_period_ns;
+  while (next_rise < $realtime + 12.0 * period_ns)
+    next_rise += obs_period_ns;
+  restart = next_rise + obs_period_ns;
+  accept = axi_edge_before(restart) + 2 * delay;
+  fork
+    begin
+      #(next_rise - $realtime);
+      obs_stream_on = 1'b1;
+    end
+    timed_write(COMMAND, CAPTURE_START, accept, what, response);
+  join
+  capture_command_cycle = last_accept_cycle;
+  if (response !== OKAY)
+    fail($sformatf("%s: COMMAND.capture_start answered %0d", what, response));
+  wait_cycles(8);
+  oldest = push_after(next_rise + obs_period_ns / 2.0);
+  if (!push_valid[int'(oldest % PUSH_SIZE)] || push_valid[int'((oldest - 1) % PUSH_SIZE)])
+    fail($sformatf("%s: the stream did not restart with word %0d", what, oldest));
+  seen = int'((last_accept_cycle - axi_edge_before(push_time[int'(oldest % PUSH_SIZE)])) / 2);
+  check_filling_capture(what, oldest);
+endtask
+
+// capture_start repeated until OKAY, the first attempt timed edges axi_aclk edges from the predicted irq rise of the
+// previous capture's capture_done. Returns the accepted command's offset from the irq rise in axi_aclk edges, and
+// the previous capture's length for the next prediction.
+task automatic capture_after_end(inout longint length, input int edges, output int seen);
+  logic [1:0] response;
+  longint start;
+  int rises;
+  int attempts;
+  string what;
+  what = $sformatf("capture repeated from %0d axi_aclk edges around the end of the one before", edges);
+  write_register(COMMAND, CAPTURE_START);
+  start = last_accept_cycle;
+  rises = irq_rises;
+  timed_write(COMMAND, CAPTURE_START, start + length + 2 * edges, what, response);
+  attempts = 1;
+  while (response !== OKAY && cycle - start < 6000) begin
+    write_reply(COMMAND, CAPTURE_START, 4'hf, response);
+    attempts++;
+  end
+  capture_command_cycle = last_accept_cycle;
+  if (response !== OKAY) begin
+    fail($sformatf("%s: COMMAND.capture_start refused %0d times", what, attempts));
+    seen = AFTER_END_FIRST - 1;
+    return;
+  end
+  while (irq_rises == rises && cycle - start < 6000)
+    @(cycle_done);
+  if (irq_rises != rises + 1) begin
+    fail($sformatf("%s: irq rose %0d times for the capture before", what, irq_rises - rises));
+    seen = AFTER_END_FIRST - 1;
+  end else begin
+    length = irq_rise_cycle - start;
+    seen = int'((capture_command_cycle - irq_rise_cycle) / 2);
+    what = $sformatf("capture %0d axi_aclk edges from the irq of the one before", seen);
+  end
+  check_filling_capture(what, -1);
+  write_register(IRQ_STATUS, 32'h1);
+endtask
+
+task automatic check_capture_while_filling();
+  bit covered [FILL_DELAYS];
+  bit after_end [64];
+  longint length;
+  int seen;
+  int lowest;
+  bit good;
+
+  // Counting stream, nominal clk_obs, LOOP_DELAY 8
+  set_obs_ppm(0.0);
+  obs_stream_on = 1'b1;
+  obs_count_on = 1'b1;
+  write_register(CONTROL, 32'h0);
+  write_register(LOOP_DELAY, 32'd8);
+  loop_delay_now = 8;
+  write_register(IRQ_ENABLE, 32'h0);
+  write_register(IRQ_STATUS, 32'hf);
+  wait_cycles(40);
+
+  // After obs_rst_n
+  covered = '{default: 1'b0};
+  /*verilator unroll_disable*/
+  for (int d = 0; d < FILL_DELAYS; d++) begin
+    capture_after_obs_reset(d, seen);
+    if (seen >= 0 && seen < FILL_DELAYS)
+      covered[seen] = 1'b1;
+  end
+  /*verilator unroll_disable*/
+  for (int d = 0; d < FILL_DELAYS; d++)
+    if (!covered[d])
+      fail($sformatf("no capture accepted %0d axi_aclk edges after obs_rst_n rose", d));
+
+  // After the stream restarts into an empty FIFO
+  covered = '{default: 1'b0};
+  /*verilator unroll_disable*/
+  for (int d = 0; d < FILL_DELAYS; d++) begin
+    capture_after_restart(d, seen);
+    if (seen >= 0 && seen < FILL_DELAYS)
+      covered[seen] = 1'b1;
+  end
+  /*verilator unroll_disable*/
+  for (int d = 0; d < FILL_DELAYS; d++)
+    if (!covered[d])
+      fail($sformatf("no capture accepted %0d axi_aclk edges after the stream restarted", d));
+
+  // Right after a capture ends, timed from a first capture's irq
+  write_register(IRQ_STATUS, 32'hf);
+  write_register(IRQ_ENABLE, 32'h1);
+  begin
+    int rises;
+    longint start;
+    write_register(COMMAND, CAPTURE_START);
+    start = last_accept_cycle;
+    rises = irq_rises;
+    while (irq_rises == rises && cycle - start < 6000)
+      @(cycle_done);
+    length = irq_rise_cycle - start;
+    finish_capture(good);
+    if (!good || irq_rises != rises + 1)
+      fail("capture before the sweep after a capture end did not end good");
+    note($sformatf("capture_done irq %0d cycles after capture_start", length));
+    write_register(IRQ_STATUS, 32'h1);
+  end
+  after_end = '{default: 1'b0};
+  lowest = 64;
+  /*verilator unroll_disable*/
+  for (int e = AFTER_END_FIRST; e <= AFTER_END_LAST; e++) begin
+    capture_after_end(length, e, seen);
+    if (seen >= AFTER_END_FIRST && seen < AFTER_END_FIRST + 64) begin
+      after_end[seen - AFTER_END_FIRST] = 1'b1;
+      if (seen < lowest)
+        lowest = seen;
+    end
+  end
+  note($sformatf("first capture_start accepted %0d axi_aclk edges from the irq of the capture before", lowest));
+
+  // A capture whose length moved by an edge leaves a gap, tried again from both sides
+  /*verilator unroll_disable*/
+  for (int d = 0; d < FILL_DELAYS && lowest < 64; d++) begin
+    int target;
+    target = lowest + d;
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 3 && target - AFTER_END_FIRST < 64 && !after_end[target - AFTER_END_FIRST]; k++) begin
+      capture_after_end(length, target + (k == 1 ? -1 : k == 2 ? 1 : 0), seen);
+      if (seen >= AFTER_END_FIRST && seen < AFTER_END_FIRST + 64)
+        after_end[seen - AFTER_END_FIRST] = 1'b1;
+    end
+    if (target - AFTER_END_FIRST >= 64 || !after_end[target - AFTER_END_FIRST])
+      fail($sformatf("no capture accepted %0d axi_aclk edges after the first possible one", d));
+  end
+  write_register(IRQ_ENABLE, 32'h0);
+  obs_count_on = 1'b0;
+endtask
+
+// Engine reset at the end of a refill ---------------------------------------------------------------------------------
+
+// One fit from a fresh engine on rows from the given offset, with the model's coefficients and tables for it
+task automatic start_cut_fit(input int offset, input logic [31:0] enable, output longint start,
+                             output logic [31:0] expected [2 * ELEMENTS], output bit bank);
+  bit valid;
+  control_pulse(ENGINE_RESET, ENGINE_ENABLE | AUTO_SWAP);
+  write_register(ALIGN_OFFSET, offset);
+  write_register(IRQ_ENABLE, enable);
+  write_register(IRQ_STATUS, 32'hf);
+  read_bank(valid, bank);
+  compute_exact_fit(rows_expected(CUT_ROWS, offset), offset, 8);
+  /*verilator unroll_disable*/
+  for (int e = 0; e < ELEMENTS; e++) begin
+    expected[2 * e] = 32'(model_a_re[e]);
+    expected[2 * e + 1] = 32'(model_a_im[e]);
+  end
+  /*verilator unroll_disable*/
+  for (int m = 0; m < TAPS; m++) begin
+    /*verilator unroll_disable*/
+    for (int b = 0; b < BINS; b++)
+      shadow[m][!bank][b] = model_tables[m][b];
+    shadow_state[m][!bank] = EXACT;
+  end
+  expect_swap();
+  wait_write_phase(0);
+  write_register(COMMAND, ROWS_START);
+  start = last_accept_cycle;
+endtask
+
+// A bank flip, seen in STATUS, on dac_out or in swap_done, must come with fit_done, irq and the fit's coefficients.
+// Without one, nothing may change.
+task automatic judge_cut_fit(input string what, input bit bank, input int swaps_before, input int rises_before,
+                             input logic [31:0] expected [2 * ELEMENTS], output bit completed);
+  logic [31:0] irq_status;
+  logic [31:0] status;
+  bit flipped;
+  int wrong;
+  string output_half;
+  read_register(IRQ_STATUS, irq_status);
+  read_status(status);
+  flipped = status[BANK] != bank || irq_status[SWAP_DONE] || swaps_seen != swaps_before;
+  completed = flipped;
+  output_half = "unchanged";
+  if (swaps_seen != swaps_before)
+    output_half = "on the refilled half";
+  note($sformatf("%s: STATUS %03h, IRQ_STATUS %0h, irq %b, bank %0d -> %0d, dac_out %s", what, status, irq_status,
+                 s_irq, bank, status[BANK], output_half));
+  if (status[SWAP_PENDING] || status[ENGINE_REFILL] || status[ENGINE_BUSY])
+    fail($sformatf("%s: STATUS %03h, the engine or the swap still busy", what, status));
+  wrong = 0;
+  if (flipped) begin
+    confirm_swap(status[BANK]);
+    if (status[BANK] == bank || !irq_status[SWAP_DONE] || !irq_status[FIT_DONE] || !s_irq)
+      fail($sformatf("%s: swap with STATUS.bank %0d -> %0d, IRQ_STATUS %0h, irq %b (expected a flip, c and 1)",
+                     what, bank, status[BANK], irq_status, s_irq));
+    /*verilator unroll_disable*/
+    for (int w = 0; w < 2 * ELEMENTS; w++) begin
+      logic [31:0] data;
+      logic [1:0] response;
+      read_reply(COEF_WINDOW + 16'(4 * w), data, response);
+      if (response !== OKAY || data !== expected[w]) begin
+        wrong++;
+        if (wrong <= 4)
+          fail($sformatf("%s: after the swap COEF_WINDOW word %0d reads %08h with response %0d, the fit gives %08h",
+                         what, w, data, response, expected[w]));
+      end
+    end
+  end else begin
+    next_pending = 1'b0;
+    if (irq_status != 32'h0 || s_irq || irq_rises != rises_before)
+      fail($sformatf("%s: no swap, but IRQ_STATUS %0h and irq %b (%0d rises)", what, irq_status, s_irq,
+                     irq_rises - rises_before));
+    expect_coefficients_refused({what, ", no swap"});
+  end
+endtask
+
+// One fit with CONTROL = 0x7 accepted position clk_div2 edges from the refill end. Each fit starts from a fresh
+// engine on rows of another offset, so its coefficients differ from those of the fit before.
+task automatic engine_reset_at_edge(input longint end_offset, input int position, input int offset,
+                                    output bit completed);
+  logic [31:0] expected [2 * ELEMENTS];
+  logic [1:0] response;
+  longint start;
+  longint accept;
+  int swaps_before;
+  int rises_before;
+  bit bank;
+  string what;
+  what = $sformatf("engine_reset at clk_div2 edge %0d of the refill end", position);
+  start_cut_fit(offset, 32'h4, start, expected, bank);
+  swaps_before = swaps_seen;
+  rises_before = irq_rises;
+  accept = start + end_offset + 2 * position;
+  timed_write(CONTROL, ENGINE_ENABLE | AUTO_SWAP | ENGINE_RESET, accept, what, response);
+  if (response !== OKAY)
+    fail($sformatf("%s: CONTROL write answered %0d", what, response));
+  while (!(last_axi_cycle >= accept + 10 && cycle >= last_axi_cycle && !axi_busy))
+    @(cycle_done);
+  write_register(CONTROL, ENGINE_ENABLE | AUTO_SWAP);
+  if (last_accept_cycle - accept < 16)
+    fail($sformatf("%s: engine_reset held only %0d clk_root cycles", what, last_accept_cycle - accept));
+  wait_cycles(CUT_SETTLE);
+  judge_cut_fit(what, bank, swaps_before, rises_before, expected, completed);
+endtask
+
+task automatic check_engine_reset_at_refill_end();
+  logic [31:0] expected [2 * ELEMENTS];
+  bit outcomes [4];
+  bit completed;
+  bit bank;
+  longint start;
+  longint end_offset;
+  int swaps_before;
+  int rises_before;
+  int offset;
+
+  // Signal, rows of the last capture, and the checker following dac_out
+  tx_mode = TX_SIGNAL;
+  pt_valid_percent = 30;
+  checked_capture("capture for the engine resets at the refill end");
+  offset = found_offset;
+  align_offset_now = found_offset;
+  write_register(FIT_ROWS, CUT_ROWS);
+  write_register(ROW_COUNT, CUT_ROWS);
+  write_register(FORGET_K, 8);
+  write_register(CONTROL, ENGINE_ENABLE | AUTO_SWAP);
+
+  // The timed fit. The engine ends the refill at clk_div4 edge D, the port requests the swap at D + 4, the bank flips
+  // at D + 5, swap_done is set at the clk_div2 edge D + 6 and irq rises at D + 8.
+  start_cut_fit(offset, SWAP_DONE_BIT, start, expected, bank);
+  swaps_before = swaps_seen;
+  rises_before = irq_rises;
+  while (irq_rises == rises_before && cycle - start < CUT_ROWS * 1200 + REFILL_LIMIT)
+    @(cycle_done);
+  end_offset = irq_rise_cycle - CUT_SWAP_IRQ - start;
+  note($sformatf("timed fit: the refill ends %0d cycles after rows_start", end_offset));
+  if (irq_rises != rises_before + 1 || end_offset % 4 != 0)
+    fail($sformatf("timed fit: irq rose %0d times, %0d cycles after rows_start", irq_rises - rises_before,
+                   irq_rise_cycle - start));
+  wait_cycles(CUT_SETTLE);
+  judge_cut_fit("timed fit", bank, swaps_before, rises_before, expected, completed);
+  if (!completed)
+    fail("timed fit: no swap");
+
+  // CONTROL.engine_reset at each clk_div2 edge around that edge
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 4; k++)
+    engine_reset_at_edge(end_offset, CUT_EDGES[k], offset + 1 + k, outcomes[k]);
+  if (outcomes[0] || !outcomes[3])
+    fail($sformatf("engine resets from clk_div2 edge %0d to %0d of the refill end gave no cut or no completed refill",
+                   CUT_EDGES[0], CUT_EDGES[3]));
+  write_register(CONTROL, 32'h0);
+  write_register(IRQ_ENABLE, 32'h0);
+  write_register(IRQ_STATUS, 32'hf);
+  align_offset_now = offset;
+  write_register(ALIGN_OFFSET, offset);
+endtask
diff -ruN a/tests/tb/sardoal_dpd_tb.sv b/tests/tb/sardoal_dpd_tb.sv
--- a/tests/tb/sardoal_dpd_tb.sv
+++ b/tests/tb/sardoal_dpd_tb.sv
@@ -314,6 +314,7 @@
   longint push_source [PUSH_SIZE];
   real push_time [PUSH_SIZE];
   bit obs_stream_on;
+  bit obs_count_on;
 
   // Stimulus
   typedef enum int {TX_IDLE, TX_SIGNAL, TX_VECTOR, TX_RANDOM} tx_mode_t;
@@ -732,7 +733,11 @@
       end
     if (source < 1)
       source = 1;
-    obs_in_data = pa_log[slot(source)];
+    // The counting stream carries the index of its push, bits 14:0 in I and 29:15 in Q, where the rounding keeps them
+    if (obs_count_on)
+      obs_in_data = {1'b0, pushes[29:15], 8'h0, 1'b0, pushes[14:0], 8'h0};
+    else
+      obs_in_data = pa_log[slot(source)];
     obs_in_valid = obs_stream_on;
     push_source[int'(pushes % PUSH_SIZE)] = source;
     if (obs_resetting && obs_reset_edges >= 8) begin
@@ -832,6 +837,7 @@
   `include "bench_flows.svh"
   `include "bench_engine.svh"
   `include "bench_swap_irq.svh"
+  `include "bench_release_1_4.svh"
 
   // Run selection
   initial begin
@@ -891,11 +897,17 @@
         test_regs();
         check_swap_irq();
       end
-      "capture": test_capture();
+      "capture": begin
+        test_capture();
+        check_capture_while_filling();
+      end
       "rows": test_rows();
       "reset_root": test_reset_root();
       "reset_obs": test_reset_obs();
-      "reset_engine": test_reset_engine();
+      "reset_engine": begin
+        test_reset_engine();
+        check_engine_reset_at_refill_end();
+      end
       "reset_capture": test_reset_capture();
       "reset_all": begin
         test_reset_all();
@@ -929,7 +941,7 @@
     real limit_ns;
     case (test_name)
       "workload": limit_ns = 900000.0;
-      "reset_engine": limit_ns = 900000.0;
+      "reset_engine": limit_ns = 1400000.0;
       "rows": limit_ns = 900000.0;
       "regs": limit_ns = 900000.0;
       "reset_all": limit_ns = 900000.0;
@@ -998,6 +1010,7 @@
     last_response_cycle = 0;
     pushes = 0;
     obs_stream_on = 1'b1;
+    obs_count_on = 1'b0;
     tx_mode = TX_IDLE;
     tx_valid_percent = 100;
     signal_position = 0;
