// Test flows of sardoal_dpd_tb, included inside the module

// Buffers read back through the windows, and what the capture checks found
logic [31:0] ref_buffer [SAMPLES];
logic [31:0] obs_buffer [SAMPLES];
longint capture_command_cycle;
real capture_command_time;
int capture_edge_offset;
longint capture_first_push;
int capture_true_offset;
int found_offset;
int loop_delay_now;
int align_offset_now;
bit have_good_capture;

// Coefficients read from COEF_WINDOW and the float fit of the same rows
real engine_re [ELEMENTS];
real engine_im [ELEMENTS];
logic [31:0] engine_words [2 * ELEMENTS];
logic [31:0] obs_previous [SAMPLES];
real float_re [ELEMENTS];
real float_im [ELEMENTS];

// Figures
int rows_phase;
int swap_phase;
longint rows_time_first;
longint rows_time_last;
int rows_value_first;
int rows_value_last;

// Resets at their minimum lengths ------------------------------------------------------------------------------------

// rst_n from time zero, obs_rst_n for 8 clk_obs cycles, then the first AXI access presented at release
task automatic bring_up(input logic [15:0] first_address = ID);
  #(quarter_ns);
  rst_n = 1'b0;
  root_fall = 0;
  root_rise = NEVER;
  root_reset_at = 0;
  root_reset_length = 16;
  obs_rst_n = 1'b0;
  obs_fall_time = $realtime;
  obs_reset_edges = 0;
  obs_resetting = 1'b1;
  wait_until(16);
  first_access_after_rst_n(first_address);
  loop_delay_now = 8;
  align_offset_now = 8;
  have_good_capture = 1'b0;
endtask

// A read presented in the cycle rst_n rises must be taken no earlier than the 9th axi_aclk edge. A coefficient read
// there comes before any refill, so it must get SLVERR.
task automatic first_access_after_rst_n(input logic [15:0] address = ID);
  logic [31:0] data;
  logic [1:0] response;
  logic [1:0] unused_response;
  loop_delay_now = 8;
  align_offset_now = 8;
  have_good_capture = 1'b0;
  axi_call(1'b0, 1'b1, 16'h0, 32'h0, 4'h0, address, 1'b1, unused_response, response, data);
  if (last_accept_release_edge + 1 < AXI_FIRST_EDGE)
    fail($sformatf("AXI read accepted at axi_aclk edge %0d after rst_n release", last_accept_release_edge + 1));
  else
    note($sformatf("first AXI access after rst_n accepted at axi_aclk edge %0d", last_accept_release_edge + 1));
  if (address == ID && (response !== OKAY || data !== ID_VALUE))
    fail($sformatf("ID after rst_n: %08h, response %0d", data, response));
  if (address != ID && (response !== SLVERR || data !== 32'h0))
    fail($sformatf("read of %04h as the first access after rst_n: %08h, response %0d, expected SLVERR and 0", address,
                   data, response));
endtask

task automatic root_reset(input longint at, input int length = 16);
  if (at <= cycle)
    at = cycle + 1;
  root_reset_at = at;
  root_reset_length = length;
  wait_until(at + length);
endtask

task automatic obs_reset(input longint at);
  if (at <= cycle)
    at = cycle + 1;
  obs_reset_at = at;
  wait_until(at);
  wait (!obs_resetting);
  wait_cycles(1);
endtask

// Sets CONTROL bits for exactly 16 clk_root cycles (4 clk_div4 cycles), from one accepted write to the next
task automatic control_pulse(input logic [31:0] bits, input logic [31:0] base);
  longint start;
  longint target;
  write_register(CONTROL, base | bits);
  start = last_accept_cycle;
  target = start + 16 - last_accept_latency;
  while (!(last_axi_cycle >= target - 2 && cycle >= last_axi_cycle && !axi_busy))
    @(cycle_done);
  write_register(CONTROL, base);
  if (last_accept_cycle - start < 16)
    fail($sformatf("CONTROL reset bits held only %0d clk_root cycles", last_accept_cycle - start));
  else if (last_accept_cycle - start != 16)
    note($sformatf("CONTROL reset bits held %0d clk_root cycles", last_accept_cycle - start));
endtask

// Waits until a write started next is accepted at a shared edge (phase 0) or between shared edges (phase 1)
task automatic wait_write_phase(input int phase);
  if (phase < 0)
    return;
  forever begin
    @(cycle_done);
    if (cycle == last_axi_cycle && !axi_busy &&
        ((last_axi_cycle + 2 + last_accept_latency - first_axi_after_release) / 2) % 2 == phase)
      break;
  end
endtask

function automatic int accept_phase();
  return int'(((last_accept_cycle - first_axi_after_release) / 2) % 2);
endfunction

// Register values after rst_n
task automatic check_reset_values(input string when);
  expect_register(ID, ID_VALUE, when);
  expect_register(CONTROL, 32'h0, when);
  expect_register(COMMAND, 32'h0, when);
  expect_register(STATUS, 32'h0, when);
  expect_register(IRQ_STATUS, 32'h0, when);
  expect_register(IRQ_ENABLE, 32'h0, when);
  expect_register(LOOP_DELAY, 32'd8, when);
  expect_register(ALIGN_OFFSET, 32'd8, when);
  expect_register(ROW_COUNT, 32'd256, when);
  expect_register(FIT_ROWS, 32'd128, when);
  expect_register(FORGET_K, 32'd8, when);
  expect_register(ROWS_TAKEN, 32'h0, when);
  loop_delay_now = 8;
  align_offset_now = 8;
  have_good_capture = 1'b0;
endtask

// Capture ------------------------------------------------------------------------------------------------------------

task automatic start_capture();
  write_register(COMMAND, CAPTURE_START);
  capture_command_cycle = last_accept_cycle;
  capture_command_time = real'(last_accept_cycle) * period_ns;
endtask

task automatic finish_capture(output bit good);
  logic [31:0] status;
  wait_status(CAPTURE_BUSY, 1'b0, 6000, "capture end");
  read_status(status);
  good = status[CAPTURE_DONE] && !status[CAPTURE_BAD];
  have_good_capture = good;
endtask

task automatic read_buffers();
  /*verilator unroll_disable*/
  for (int i = 0; i < SAMPLES; i++)
    read_register(REF_WINDOW + 16'(4 * i), ref_buffer[i]);
  /*verilator unroll_disable*/
  for (int i = 0; i < SAMPLES; i++)
    read_register(OBS_WINDOW + 16'(4 * i), obs_buffer[i]);
endtask

// Index of the axi_aclk edge in the given clk_root cycle, searched back from the latest
function automatic longint axi_index_of(input longint n);
  /*verilator unroll_disable*/
  for (longint k = axi_edges; k > 0 && k > axi_edges - AXI_LOG + 2; k--)
    if (axi_edge_cycle[int'(k % AXI_LOG)] == n)
      return k;
  return -1;
endfunction

function automatic logic [31:0] reference_at(input longint edge_index);
  return dac_log[slot(axi_edge_cycle[int'(edge_index % AXI_LOG)] - 1)];
endfunction

// The reference buffer holds the dac_out register at every clk_div2 edge after the command, with no gap
function automatic void check_reference();
  longint command_edge;
  int found;
  command_edge = axi_index_of(capture_command_cycle);
  if (command_edge < 0) begin
    fail("capture command edge not found among axi_aclk edges");
    return;
  end
  found = -1;
  /*verilator unroll_disable*/
  for (int d = 0; d <= 16 && found < 0; d++) begin
    bit same;
    same = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < SAMPLES && same; i++)
      same = ref_buffer[i] == reference_at(command_edge + d + 1 + i);
    if (same)
      found = d;
  end
  capture_edge_offset = found;
  if (found < 0) begin
    fail("reference buffer is not the dac_out register at 512 consecutive clk_div2 edges after capture_start");
    for (int i = 0; i < 4; i++)
      note($sformatf("  ref[%0d] %08h; dac_out at edges +%0d..: %08h %08h %08h %08h", i, ref_buffer[i], i + 1,
                     reference_at(command_edge + i + 1), reference_at(command_edge + i + 2),
                     reference_at(command_edge + i + 3), reference_at(command_edge + i + 4)));
    for (longint n = capture_command_cycle - 2; n < capture_command_cycle + 12; n++)
      note($sformatf("  cycle %0d dac_out %08h phase %0d", n, dac_log[slot(n)], phase_log[slot(n)]));
  end
  else if (found != 0)
    note($sformatf("reference buffer starts %0d clk_div2 edges after the capture_start write", found));
endfunction

// The observation buffer holds 512 consecutive pushed words, rounded, none older than the flush
function automatic void check_observation();
  longint first;
  longint last;
  longint found;
  first = pushes - 1;
  while (first > 0 && first > pushes - PUSH_SIZE + 2 && push_time[int'(first % PUSH_SIZE)] > capture_command_time - 16.0 * obs_period_ns)
    first--;
  last = first + 16 + 64 + loop_delay_now;
  found = -1;
  /*verilator unroll_disable*/
  for (longint k = first; k <= last && found < 0; k++) begin
    bit same;
    same = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < SAMPLES && same; i++) begin
      longint index;
      index = (k + i) % PUSH_SIZE;
      same = push_valid[int'(index)] && obs_buffer[i] == round_observation(push_word[int'(index)]);
    end
    if (same)
      found = k;
  end
  capture_first_push = found;
  if (found < 0) begin
    fail("observation buffer is not 512 consecutive observation words (stale, lost or repeated sample)");
    return;
  end
  // Pop 0 follows the flush, which comes after the capture_start write
  if (push_time[int'((found - (loop_delay_now - 8)) % PUSH_SIZE)] < capture_command_time - 4.0 * obs_period_ns)
    fail($sformatf("observation sample 0 was pushed %.1f ns before capture_start, older than the flush",
                   capture_command_time - push_time[int'(found % PUSH_SIZE)]));
endfunction

// After a bad capture: whole sample pairs of consecutive pushed words, then the words of the capture before, since a
// pair is written only after its odd sample. With an observation gap the pairs are exactly those of the words
// pushed before the gap. Returns the number of samples the capture popped, when the gap tells it.
function automatic int check_partial_observation(input bit gap, input string what);
  longint first;
  longint last;
  longint start;
  int length;
  int popped;
  first = pushes - 1;
  while (first > 0 && first > pushes - PUSH_SIZE + 2 && push_time[int'(first % PUSH_SIZE)] > capture_command_time - 16.0 * obs_period_ns)
    first--;
  last = first + 16 + 64 + loop_delay_now;
  length = -1;
  start = first;
  /*verilator unroll_disable*/
  for (longint k = first; k <= last; k++) begin
    int n;
    n = 0;
    while (n < SAMPLES && push_valid[int'((k + n) % PUSH_SIZE)] &&
           obs_buffer[n] == round_observation(push_word[int'((k + n) % PUSH_SIZE)]))
      n++;
    if (n > length) begin
      length = n;
      start = k;
    end
  end
  popped = 0;
  while (popped < SAMPLES && push_valid[int'((start + popped) % PUSH_SIZE)])
    popped++;
  if (length < 2 || length >= SAMPLES)
    fail($sformatf("%s: the observation buffer holds %0d samples of the bad capture", what, length));
  else if (length % 2 != 0)
    fail($sformatf("%s: %0d samples written, not whole pairs (sample %0d written without its pair)", what, length,
                   length - 1));
  else if (gap && length != (popped & ~1))
    fail($sformatf("%s: %0d samples written, %0d words were pushed before the gap", what, length, popped));
  /*verilator unroll_disable*/
  for (int i = length < 0 ? 0 : length; i < SAMPLES; i++)
    if (obs_buffer[i] != obs_previous[i]) begin
      fail($sformatf("%s: observation sample %0d is neither a pushed word in order nor the previous capture's", what, i));
      break;
    end
  if (gap)
    note($sformatf("%s: %0d samples written of %0d popped", what, length, popped));
  else
    note($sformatf("%s: %0d samples written", what, length));
  return popped;
endfunction

task automatic expect_bad_capture(input string what);
  logic [31:0] value;
  read_status(value);
  if (!value[CAPTURE_BAD] || value[CAPTURE_BUSY])
    fail($sformatf("%s: STATUS %03h, expected capture_bad", what, value));
  read_register(IRQ_STATUS, value);
  if (!value[1])
    fail($sformatf("%s: IRQ_STATUS %0h, capture_bad not set", what, value));
  write_register(IRQ_STATUS, 32'h2);
  write_register(COMMAND, ROWS_START, SLVERR);
endtask

// Alignment offset from the cycles the samples came from, then the firmware's cross-correlation
function automatic void check_alignment();
  longint command_edge;
  int best;
  int count;
  command_edge = axi_index_of(capture_command_cycle);
  capture_true_offset = -1;
  best = 0;
  /*verilator unroll_disable*/
  for (int a = 0; a < 48; a++) begin
    count = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i + a < SAMPLES; i += 8)
      if (push_source[int'((capture_first_push + i + a) % PUSH_SIZE)] ==
          axi_edge_cycle[int'((command_edge + capture_edge_offset + 1 + i) % AXI_LOG)] - 1)
        count++;
    if (count > best) begin
      best = count;
      capture_true_offset = a;
    end
  end
  found_offset = correlate_offset();
  if (found_offset != capture_true_offset)
    fail($sformatf("cross-correlation finds offset %0d, the observation is aligned at %0d", found_offset,
                   capture_true_offset));
  else
    note($sformatf("alignment offset %0d", found_offset));
endfunction

function automatic int correlate_offset();
  real best;
  int offset;
  best = -1.0;
  offset = 0;
  /*verilator unroll_disable*/
  for (int lag = 0; lag < 32; lag++) begin
    real sum_re;
    real sum_im;
    sum_re = 0.0;
    sum_im = 0.0;
    /*verilator unroll_disable*/
    for (int i = 0; i + 32 < SAMPLES; i++) begin
      real ri;
      real rq;
      real oi;
      real oq;
      ri = real'(part(ref_buffer[i], 0));
      rq = real'(part(ref_buffer[i], 1));
      oi = real'(part(obs_buffer[i + lag], 0));
      oq = real'(part(obs_buffer[i + lag], 1));
      sum_re += ri * oi + rq * oq;
      sum_im += rq * oi - ri * oq;
    end
    if (sum_re * sum_re + sum_im * sum_im > best) begin
      best = sum_re * sum_re + sum_im * sum_im;
      offset = lag;
    end
  end
  return offset;
endfunction

// A full capture, checked sample by sample against what the bench drove. The checks run in one process of their own,
// so that they are compiled once.
bit analysis_request;

initial begin
  analysis_request = 1'b0;
  forever begin
    wait (analysis_request);
    check_reference();
    check_observation();
    if (capture_edge_offset >= 0 && capture_first_push >= 0)
      check_alignment();
    analysis_request = 1'b0;
  end
end

task automatic checked_capture(input string what);
  start_capture();
  checked_capture_started(what);
endtask

task automatic checked_capture_started(input string what);
  bit good;
  finish_capture(good);
  if (!good) begin
    fail($sformatf("%s: capture ended bad", what));
    return;
  end
  read_buffers();
  analysis_request = 1'b1;
  wait (!analysis_request);
endtask

// Rows ---------------------------------------------------------------------------------------------------------------

function automatic int rows_expected(input int row_count, input int offset);
  int available;
  available = SAMPLES - offset - (TAPS - 1);
  return row_count < available ? row_count : available;
endfunction

// Starts rows and waits until ROWS_TAKEN has grown by count, recording its growth over time
task automatic run_rows(input int count, input int limit, input string what, input int phase = -1);
  logic [31:0] base;
  logic [31:0] value;
  logic [31:0] previous;
  longint start;
  read_register(ROWS_TAKEN, base);
  wait_write_phase(phase);
  write_register(COMMAND, ROWS_START);
  rows_phase = accept_phase();
  start = cycle;
  previous = base;
  rows_time_first = -1;
  rows_time_last = -1;
  forever begin
    read_register(ROWS_TAKEN, value);
    if (value != previous) begin
      if (value - base >= 4 && rows_time_first < 0) begin
        rows_time_first = cycle;
        rows_value_first = value - base;
      end
      if (value - base <= count - 4) begin
        rows_time_last = cycle;
        rows_value_last = value - base;
      end
      previous = value;
    end
    if (value - base >= count)
      break;
    if (cycle - start > limit) begin
      fail($sformatf("%s: ROWS_TAKEN grew by %0d of %0d rows in %0d cycles", what, value - base, count, limit));
      break;
    end
  end
  wait_status(ROWS_BUSY, 1'b0, 4000, {what, ": rows_busy"});
  wait_cycles(200);
  expect_register(ROWS_TAKEN, base + count, {what, ": every row counted once"});
endtask

// Tables and swaps ---------------------------------------------------------------------------------------------------

task automatic read_bank(output bit valid, output bit bank);
  logic [31:0] status;
  read_status(status);
  valid = status[TABLES_VALID];
  bank = status[BANK];
endtask

function automatic logic [15:0] table_address(input int tap, input int bin, input bit slope);
  return TABLE_WINDOW | 16'(tap << 8) | 16'(bin << 3) | (slope ? 16'h4 : 16'h0);
endfunction

// Loads one set of act_tables.hex into the idle half through TABLE_WINDOW
task automatic load_tables(input int set);
  bit valid;
  bit bank;
  read_bank(valid, bank);
  /*verilator unroll_disable*/
  for (int m = 0; m < TAPS; m++) begin
    /*verilator unroll_disable*/
    for (int b = 0; b < BINS; b++) begin
      logic [63:0] word;
      word = table_memory[(set * TAPS + m) * BINS + b];
      write_register(table_address(m, b, 1'b0), word[31:0]);
      write_register(table_address(m, b, 1'b1), word[63:32]);
      shadow[m][!bank][b] = word;
    end
    shadow_state[m][!bank] = EXACT;
  end
endtask

function automatic void expect_swap();
  next_pending = 1'b1;
  next_valid = 1'b1;
  next_bank = !cfg_bank;
endfunction

// After STATUS shows the flip, the checker takes the new half even when no output told the halves apart
function automatic void confirm_swap(input bit bank);
  if (next_pending) begin
    cfg_valid = next_valid;
    cfg_bank = next_bank;
    next_pending = 1'b0;
  end
  if (cfg_bank != bank || !cfg_valid)
    fail($sformatf("STATUS shows bank %0d, the outputs followed bank %0d", bank, cfg_bank));
endfunction

task automatic software_swap(input string what, input int phase = -1);
  bit valid;
  bit bank;
  bit new_bank;
  read_bank(valid, bank);
  expect_swap();
  wait_write_phase(phase);
  write_register(COMMAND, TABLE_SWAP);
  swap_phase = accept_phase();
  wait_status(SWAP_PENDING, 1'b0, 400, {what, ": swap_pending"});
  read_bank(valid, new_bank);
  if (!valid || new_bank == bank)
    fail($sformatf("%s: bank %0d -> %0d, tables_valid %0d after one swap", what, bank, new_bank, valid));
  wait_cycles(40);
  confirm_swap(new_bank);
endtask

// Engine fits --------------------------------------------------------------------------------------------------------

task automatic read_coefficients();
  /*verilator unroll_disable*/
  for (int e = 0; e < ELEMENTS; e++) begin
    logic [31:0] word;
    read_register(COEF_WINDOW + 16'(8 * e), word);
    engine_words[2 * e] = word;
    engine_re[e] = real'($signed(word)) / real'(1 << COEF_FRACTION);
    read_register(COEF_WINDOW + 16'(8 * e + 4), word);
    engine_words[2 * e + 1] = word;
    engine_im[e] = real'($signed(word)) / real'(1 << COEF_FRACTION);
  end
endtask

// All coefficient words refused with data 0
task automatic expect_coefficients_refused(input string what);
  int wrong;
  wrong = 0;
  /*verilator unroll_disable*/
  for (int w = 0; w < 2 * ELEMENTS; w++) begin
    logic [31:0] data;
    logic [1:0] response;
    read_reply(COEF_WINDOW + 16'(4 * w), data, response);
    if (response !== SLVERR || data !== 32'h0) begin
      wrong++;
      if (wrong <= 4)
        fail($sformatf("%s: COEF_WINDOW word %0d reads %08h with response %0d, expected SLVERR and 0", what, w, data,
                       response));
    end
  end
endtask

// All coefficient words as last read
task automatic expect_coefficients_kept(input string what);
  int wrong;
  wrong = 0;
  /*verilator unroll_disable*/
  for (int w = 0; w < 2 * ELEMENTS; w++) begin
    logic [31:0] data;
    logic [1:0] response;
    read_reply(COEF_WINDOW + 16'(4 * w), data, response);
    if (response !== OKAY || data !== engine_words[w]) begin
      wrong++;
      if (wrong <= 4)
        fail($sformatf("%s: COEF_WINDOW word %0d reads %08h with response %0d, expected OKAY and %08h", what, w, data,
                       response, engine_words[w]));
    end
  end
endtask

// Row elements as the float reference forms them, from the read-back buffers
function automatic void row_terms(input int i, input int offset, output real term_re [ELEMENTS],
                                  output real term_im [ELEMENTS], output real desired_re, output real desired_im);
  /*verilator unroll_disable*/
  for (int e = 0; e < ELEMENTS; e++) begin
    int m;
    int d;
    element_of(e, m, d);
    basis_term(obs_buffer[i + offset - m], d, term_re[e], term_im[e]);
  end
  desired_re = real'(part(ref_buffer[i], 0)) / 32768.0;
  desired_im = real'(part(ref_buffer[i], 1)) / 32768.0;
endfunction

// Weighted least squares over rows i = TAPS-1 .. TAPS-1+rows-1, newest weight 1, as model/loop.py fits
function automatic void float_fit(input int rows, input int offset, input int forget_k);
  real g_re [ELEMENTS][ELEMENTS];
  real g_im [ELEMENTS][ELEMENTS];
  real h_re [ELEMENTS];
  real h_im [ELEMENTS];
  real lambda;
  lambda = 1.0 - 1.0 / real'(1 << forget_k);
  /*verilator unroll_disable*/
  for (int j = 0; j < ELEMENTS; j++) begin
    h_re[j] = 0.0;
    h_im[j] = 0.0;
    /*verilator unroll_disable*/
    for (int k = 0; k < ELEMENTS; k++) begin
      g_re[j][k] = 0.0;
      g_im[j][k] = 0.0;
    end
  end
  /*verilator unroll_disable*/
  for (int r = 0; r < rows; r++) begin
    real t_re [ELEMENTS];
    real t_im [ELEMENTS];
    real d_re;
    real d_im;
    real weight;
    weight = lambda ** real'(rows - 1 - r);
    row_terms(TAPS - 1 + r, offset, t_re, t_im, d_re, d_im);
    /*verilator unroll_disable*/
    for (int j = 0; j < ELEMENTS; j++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < ELEMENTS; k++) begin
        g_re[j][k] += weight * (t_re[j] * t_re[k] + t_im[j] * t_im[k]);
        g_im[j][k] += weight * (t_re[j] * t_im[k] - t_im[j] * t_re[k]);
      end
      h_re[j] += weight * (t_re[j] * d_re + t_im[j] * d_im);
      h_im[j] += weight * (t_re[j] * d_im - t_im[j] * d_re);
    end
  end
  solve_complex(g_re, g_im, h_re, h_im, float_re, float_im);
endfunction

// Weighted energy of (desired - rows * a) relative to the desired, and of rows * (a - b)
function automatic real fit_residual(input int rows, input int offset, input int forget_k, input real a_re [ELEMENTS],
                                     input real a_im [ELEMENTS], input bit difference);
  real lambda;
  real error;
  real power;
  lambda = 1.0 - 1.0 / real'(1 << forget_k);
  error = 0.0;
  power = 0.0;
  /*verilator unroll_disable*/
  for (int r = 0; r < rows; r++) begin
    real t_re [ELEMENTS];
    real t_im [ELEMENTS];
    real d_re;
    real d_im;
    real y_re;
    real y_im;
    real weight;
    weight = lambda ** real'(rows - 1 - r);
    row_terms(TAPS - 1 + r, offset, t_re, t_im, d_re, d_im);
    y_re = 0.0;
    y_im = 0.0;
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      y_re += t_re[e] * a_re[e] - t_im[e] * a_im[e];
      y_im += t_re[e] * a_im[e] + t_im[e] * a_re[e];
    end
    if (difference) begin
      /*verilator unroll_disable*/
      for (int e = 0; e < ELEMENTS; e++) begin
        y_re -= t_re[e] * float_re[e] - t_im[e] * float_im[e];
        y_im -= t_re[e] * float_im[e] + t_im[e] * float_re[e];
      end
      error += weight * (y_re * y_re + y_im * y_im);
    end else begin
      error += weight * ((d_re - y_re) ** 2 + (d_im - y_im) ** 2);
    end
    power += weight * (d_re * d_re + d_im * d_im);
  end
  return error / power;
endfunction

function automatic real decibel(input real ratio);
  return 10.0 * $log10(ratio);
endfunction

// Fit metrics, computed in one process so the arithmetic is compiled once
bit fit_request;
int fit_request_rows;
int fit_request_offset;
int fit_request_forget;
real fit_uncorrected;
real fit_engine;
real fit_float;
real fit_difference;

initial begin
  real identity_re [ELEMENTS];
  real identity_im [ELEMENTS];
  fit_request = 1'b0;
  forever begin
    wait (fit_request);
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      identity_re[e] = 0.0;
      identity_im[e] = 0.0;
    end
    identity_re[0] = 1.0;
    float_fit(fit_request_rows, fit_request_offset, fit_request_forget);
    fit_uncorrected = fit_residual(fit_request_rows, fit_request_offset, fit_request_forget, identity_re, identity_im, 1'b0);
    fit_engine = fit_residual(fit_request_rows, fit_request_offset, fit_request_forget, engine_re, engine_im, 1'b0);
    fit_float = fit_residual(fit_request_rows, fit_request_offset, fit_request_forget, float_re, float_im, 1'b0);
    fit_difference = fit_residual(fit_request_rows, fit_request_offset, fit_request_forget, engine_re, engine_im, 1'b1);
    fit_request = 1'b0;
  end
end

task automatic compute_fit(input int rows, input int offset, input int forget_k);
  fit_request_rows = rows;
  fit_request_offset = offset;
  fit_request_forget = forget_k;
  fit_request = 1'b1;
  wait (!fit_request);
endtask

// The engine's fit against the float fit of the same rows
task automatic check_fit(input int rows, input int offset, input int forget_k);
  compute_fit(rows, offset, forget_k);
  note($sformatf("fit residual: %.1f dB without correction, %.1f dB engine, %.1f dB float; coefficient error %.1f dB",
                 decibel(fit_uncorrected), decibel(fit_engine), decibel(fit_float), decibel(fit_difference)));
  /*verilator unroll_disable*/
  for (int e = 0; e < ELEMENTS; e++)
    note($sformatf("  a[%0d] engine %9.5f %9.5fj, float %9.5f %9.5fj", e, engine_re[e], engine_im[e], float_re[e],
                   float_im[e]));
  // The fit must take the residual down by a factor of 100 and land within -40 dB of the float fit, measured on the
  // rows themselves, since the basis is too ill-conditioned for a per-coefficient tolerance.
  if (fit_engine > fit_uncorrected / 100.0)
    fail($sformatf("engine fit residual %.1f dB is not 20 dB below the uncorrected %.1f dB", decibel(fit_engine),
                   decibel(fit_uncorrected)));
  if (fit_difference > 1.0e-4)
    fail($sformatf("engine coefficients differ from the float fit by %.1f dB on the fitted rows",
                   decibel(fit_difference)));
endtask

// The tables the engine should have written, from its coefficients, for the tolerance check of dac_out
function automatic void approximate_tables(input bit half);
  /*verilator unroll_disable*/
  for (int m = 0; m < TAPS; m++) begin
    /*verilator unroll_disable*/
    for (int b = 0; b < BINS; b++)
      shadow[m][half][b] = table_word(engine_re, engine_im, m, b);
    shadow_state[m][half] = APPROX;
  end
endfunction

// A fit from a fresh engine, bit for bit against the engine model on the same rows: every coefficient word, and
// the tables it writes become the checker's exact view of that half
task automatic check_exact_fit(input int rows, input int offset, input int forget_k, input bit half, input string what);
  int wrong;
  compute_exact_fit(rows, offset, forget_k);
  wrong = 0;
  /*verilator unroll_disable*/
  for (int e = 0; e < ELEMENTS; e++) begin
    logic [31:0] expect_re;
    logic [31:0] expect_im;
    expect_re = 32'(model_a_re[e]);
    expect_im = 32'(model_a_im[e]);
    if (engine_words[2 * e] !== expect_re || engine_words[2 * e + 1] !== expect_im) begin
      wrong++;
      if (wrong <= 4)
        fail($sformatf("%s: coefficient %0d reads %08h %08h, the engine model gives %08h %08h", what, e,
                       engine_words[2 * e], engine_words[2 * e + 1], expect_re, expect_im));
    end
  end
  if (wrong != 0) begin
    approximate_tables(half);
    return;
  end
  note($sformatf("%s: %0d coefficient words equal the engine model on %0d rows", what, 2 * ELEMENTS, rows));
  /*verilator unroll_disable*/
  for (int m = 0; m < TAPS; m++) begin
    /*verilator unroll_disable*/
    for (int b = 0; b < BINS; b++)
      shadow[m][half][b] = model_tables[m][b];
    shadow_state[m][half] = EXACT;
  end
endtask

function automatic void forget_half(input bit half);
  /*verilator unroll_disable*/
  for (int m = 0; m < TAPS; m++)
    shadow_state[m][half] = UNKNOWN;
endfunction

// One coefficient word polled through the refill
int watched_word;
logic [31:0] watched_data;

task automatic watch_refill_end(input string what);
  logic [31:0] data;
  logic [1:0] response;
  longint start;
  int refused;
  watched_word = random_range(0, 2 * ELEMENTS - 1);
  start = cycle;
  refused = 0;
  forever begin
    read_reply(COEF_WINDOW + 16'(4 * watched_word), data, response);
    if (response === OKAY)
      break;
    if (response !== SLVERR || data !== 32'h0) begin
      fail($sformatf("%s: COEF_WINDOW word %0d reads %08h with response %0d during the refill", what, watched_word, data,
                     response));
      break;
    end
    refused++;
    if (cycle - start > 100000) begin
      fail($sformatf("%s: COEF_WINDOW word %0d still refused %0d cycles after the rows", what, watched_word,
                     cycle - start));
      break;
    end
  end
  watched_data = data;
  note($sformatf("%s: COEF_WINDOW word %0d refused %0d times, then answered OKAY %0d cycles after the rows", what,
                 watched_word, refused, cycle - start));
  read_reply(COEF_WINDOW + 16'(4 * watched_word), data, response);
  if (response !== OKAY || data !== watched_data)
    fail($sformatf("%s: COEF_WINDOW word %0d reads %08h with response %0d right after it read %08h", what,
                   watched_word, data, response, watched_data));
endtask

// First OKAY answer against the fitted word
function automatic void check_watched_word(input string what);
  if (watched_data !== engine_words[watched_word])
    fail($sformatf("%s: the first OKAY read of COEF_WINDOW word %0d gave %08h, the fit reads %08h", what, watched_word,
                   watched_data, engine_words[watched_word]));
endfunction

// One fit on the last capture: rows, refill and optionally the automatic swap
task automatic run_fit(input int rows, input bit auto_swap, input string what, input int phase = -1,
                       input bit watch_refill = 1'b0);
  logic [31:0] status;
  bit valid;
  bit bank;
  read_bank(valid, bank);
  forget_half(!bank);
  write_register(FIT_ROWS, rows);
  write_register(ROW_COUNT, rows);
  expect_register(FIT_ROWS, rows, what);
  write_register(CONTROL, ENGINE_ENABLE | (auto_swap ? AUTO_SWAP : 32'h0));
  if (auto_swap)
    expect_swap();
  run_rows(rows_expected(rows, align_offset_now), rows * 1200 + 4000, what, phase);
  if (watch_refill)
    watch_refill_end(what);
  wait_irq_status(2, 100000, {what, ": fit_done"});
  write_register(IRQ_STATUS, 32'h4);
  read_status(status);
  if (status[ENGINE_REFILL] || status[ENGINE_BUSY])
    fail($sformatf("%s: engine still busy or refilling after fit_done (STATUS %03h)", what, status));
  if (auto_swap) begin
    wait_status(SWAP_PENDING, 1'b0, 400, {what, ": swap"});
    read_bank(valid, bank);
    if (!valid)
      fail($sformatf("%s: tables_valid not set by the automatic swap", what));
    wait_cycles(40);
    confirm_swap(bank);
  end
endtask

task automatic wait_irq_status(input int index, input int limit, input string what);
  logic [31:0] value;
  longint start;
  start = cycle;
  forever begin
    read_register(IRQ_STATUS, value);
    if (value[index])
      break;

    if (cycle - start > limit) begin
      logic [31:0] status;
      read_status(status);
      fail($sformatf("%s: IRQ_STATUS bit %0d not set after %0d cycles (IRQ_STATUS %0h, STATUS %03h)", what, index,
                     limit, value, status));
      break;
    end
    wait_cycles(20);
  end
endtask

// Window accesses with their stated responses (DR-07)
task automatic probe_windows(input logic [1:0] buffers, input logic [1:0] coefficients, input logic [1:0] tables,
                             input string what);
  logic [31:0] data;
  logic [1:0] response;
  int tap;
  int bin;
  bit valid;
  bit bank;
  read_reply(REF_WINDOW + 16'(4 * random_range(0, SAMPLES - 1)), data, response);
  if (response !== buffers || response == SLVERR && data !== 32'h0)
    fail($sformatf("%s: REF_WINDOW read response %0d with %08h, expected %0d", what, response, data, buffers));
  read_reply(OBS_WINDOW + 16'(4 * random_range(0, SAMPLES - 1)), data, response);
  if (response !== buffers || response == SLVERR && data !== 32'h0)
    fail($sformatf("%s: OBS_WINDOW read response %0d with %08h, expected %0d", what, response, data, buffers));
  read_reply(COEF_WINDOW + 16'(4 * random_range(0, 2 * ELEMENTS - 1)), data, response);
  if (response !== coefficients || response == SLVERR && data !== 32'h0)
    fail($sformatf("%s: COEF_WINDOW read response %0d with %08h, expected %0d", what, response, data, coefficients));
  read_reply(TABLE_WINDOW + 16'(4 * random_range(0, 255)), data, response);
  if (response !== SLVERR || data !== 32'h0)
    fail($sformatf("%s: TABLE_WINDOW read response %0d with %08h, expected SLVERR", what, response, data));
  tap = random_range(0, TAPS - 1);
  bin = random_range(0, BINS - 1);
  read_bank(valid, bank);
  begin
    logic [63:0] word;
    word = shadow_state[tap][!bank] == UNKNOWN ? {random32(), random32()} : shadow[tap][!bank][bin];
    write_reply(table_address(tap, bin, 1'b0), word[31:0], 4'hf, response);
    if (response !== OKAY)
      fail($sformatf("%s: TABLE_WINDOW gain write response %0d", what, response));
    write_reply(table_address(tap, bin, 1'b1), word[63:32], 4'hf, response);
    if (response !== tables)
      fail($sformatf("%s: TABLE_WINDOW slope write response %0d, expected %0d", what, response, tables));
    if (response == OKAY) begin
      shadow[tap][!bank][bin] = word;
      if (shadow_state[tap][!bank] == APPROX)
        shadow_state[tap][!bank] = UNKNOWN;
    end
  end
endtask

// Model self-checks against the Python models' vectors ---------------------------------------------------------------

task automatic check_models();
  int bad;
  bad = 0;

  // Actuator arithmetic against act_expected.hex
  /*verilator unroll_disable*/
  for (int set = 0; set < 3; set++) begin
    logic [31:0] history [2 * TAPS];
    /*verilator unroll_disable*/
    for (int k = 0; k < 2 * TAPS; k++)
      history[k] = '0;
    /*verilator unroll_disable*/
    for (int n = 0; n < vector_length; n++) begin
      logic [31:0] x [TAPS];
      logic [63:0] words [TAPS];
      /*verilator unroll_disable*/
      for (int k = 2 * TAPS - 1; k > 0; k--)
        history[k] = history[k - 1];
      history[0] = vector_memory[n][32] ? vector_memory[n][31:0] : 32'h0;
      /*verilator unroll_disable*/
      for (int m = 0; m < TAPS; m++) begin
        int bin;
        int fraction;
        x[m] = history[2 * m];
        bin_fraction(x[m], bin, fraction);
        words[m] = table_memory[(set * TAPS + m) * BINS + bin];
      end
      if (vector_memory[n][32] && actuator_output(x, words) != expected_memory[n][95 - 32 * set -: 32])
        bad++;
    end
  end
  if (bad != 0)
    fail($sformatf("bench actuator model differs from act_expected.hex in %0d samples", bad));

  // PA against pa_check.hex, one LSB of 24 bits allowed for float summation order
  bad = 0;
  /*verilator unroll_disable*/
  for (int n = 0; n < 256; n++) begin
    longint yi;
    longint yq;
    longint ei;
    longint eq;
    pa_sample(pa_memory[n][79:48], n >= 2 ? pa_memory[n - 2][79:48] : 32'h0, n >= 4 ? pa_memory[n - 4][79:48] : 32'h0, yi, yq);
    ei = longint'($signed(pa_memory[n][23:0]));
    eq = longint'($signed(pa_memory[n][47:24]));
    if (yi - ei > 1 || ei - yi > 1 || yq - eq > 1 || eq - yq > 1)
      bad++;
  end
  if (bad != 0)
    fail($sformatf("bench PA model differs from pa_check.hex in %0d samples", bad));

  // Float fit against model/loop.py on fit_check.hex: 64 rows, offset 5, FORGET_K 8
  /*verilator unroll_disable*/
  for (int i = 0; i < SAMPLES; i++) begin
    ref_buffer[i] = fit_memory[i][63:32];
    obs_buffer[i] = fit_memory[i][31:0];
  end
  compute_fit(64, 5, 8);
  begin
    real largest;
    real worst;
    largest = 0.0;
    worst = 0.0;
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      real expect_re;
      real expect_im;
      expect_re = real'($signed(fit_memory[SAMPLES + e][31:0])) / 268435456.0;
      expect_im = real'($signed(fit_memory[SAMPLES + e][63:32])) / 268435456.0;
      if (expect_re * expect_re + expect_im * expect_im > largest)
        largest = expect_re * expect_re + expect_im * expect_im;
      if ((expect_re - float_re[e]) ** 2 + (expect_im - float_im[e]) ** 2 > worst)
        worst = (expect_re - float_re[e]) ** 2 + (expect_im - float_im[e]) ** 2;
    end
    if (worst > 1.0e-10 * largest)
      fail($sformatf("bench float fit differs from model/loop.py by %.3g (relative)", $sqrt(worst / largest)));
  end
endtask

// Figures ------------------------------------------------------------------------------------------------------------

// Lag at which dac_out repeats tx_in while tables_valid is 0, and at which pt_out repeats pt_in
task automatic measure_latencies(output int forward, output int passthrough);
  logic [255:0] pt_in_history [32];
  bit pt_valid_history [32];
  longint start;
  forward = -1;
  /*verilator unroll_disable*/
  for (int lag = 1; lag < 32 && forward < 0; lag++) begin
    bit same;
    same = 1'b1;
    /*verilator unroll_disable*/
    for (longint n = cycle - 200; n <= cycle && same; n++)
      same = dac_valid_log[slot(n)] == tx_log[slot(n - lag)][32] &&
             (!dac_valid_log[slot(n)] || dac_log[slot(n)] == tx_log[slot(n - lag)][31:0]);
    if (same)
      forward = lag;
  end
  passthrough = -1;
  /*verilator unroll_disable*/
  for (int k = 0; k < 32; k++)
    pt_valid_history[k] = 1'b0;
  start = cycle;
  /*verilator unroll_disable*/
  for (int k = 0; k < 128; k++) begin
    @(cycle_done);
    pt_in_history[cycle & 31] = pt_in_data;
    pt_valid_history[cycle & 31] = pt_in_valid;
    if (k >= 40 && pt_out_valid) begin
      int lag;
      lag = -1;
      /*verilator unroll_disable*/
      for (int l = 1; l < 30 && lag < 0; l++)
        if (pt_valid_history[(cycle - l) & 31] && pt_in_history[(cycle - l) & 31] == pt_out_data)
          lag = l;
      if (passthrough < 0)
        passthrough = lag;
      else if (lag != passthrough)
        passthrough = 99;
    end
  end
endtask

// Distortion of the PA output against tx_in over a window
task automatic measure_nmse(input int length, output real nmse_db);
  nmse_error = 0.0;
  nmse_power = 0.0;
  nmse_on = 1'b1;
  wait_cycles(length);
  nmse_on = 1'b0;
  nmse_db = decibel(nmse_error / nmse_power);
endtask

// Random traffic and settings before a reset, so each reset meets a different state
task automatic random_traffic(input int length);
  longint stop;
  stop = cycle + length;
  tx_mode = random_range(0, 3) == 0 ? TX_SIGNAL : TX_RANDOM;
  tx_valid_percent = random_range(50, 100);
  pt_valid_percent = random_range(0, 100);
  while (cycle < stop) begin
    case (random_range(0, 5))
      0: begin
        loop_delay_now = random_range(8, 20);
        write_register(LOOP_DELAY, loop_delay_now);
      end
      1: write_register(IRQ_ENABLE, random_range(0, 7));
      2: write_register(FORGET_K, random_range(4, 12));
      3: begin
        logic [31:0] status;
        read_status(status);
      end
      default: wait_cycles(random_range(1, 40));
    endcase
  end
endtask

// Tests --------------------------------------------------------------------------------------------------------------

task automatic test_workload();
  int forward;
  int passthrough;
  real before_db;
  real after_db;
  real rate;
  real per_row;
  longint window_start;
  bit valid;
  bit bank;
  int rows;

  bring_up();
  check_models();
  tx_mode = TX_SIGNAL;
  pt_valid_percent = 80;
  wait_cycles(200);
  tx_window_outputs = 0;
  window_start = cycle;
  tx_window_on = 1'b1;
  measure_latencies(forward, passthrough);
  measure_nmse(4096, before_db);

  // Capture with the capture_done interrupt
  write_register(IRQ_ENABLE, 32'h5);
  checked_capture("workload");
  wait_cycles(4);
  if (!s_irq)
    fail("irq low after a good capture with capture_done enabled");
  expect_register(IRQ_STATUS, 32'h1, "after a good capture");
  write_register(IRQ_STATUS, 32'h1);
  wait_cycles(8);
  if (s_irq)
    fail("irq still high after IRQ_STATUS.capture_done was cleared");

  // Fit, refill and automatic swap
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);
  write_register(FORGET_K, 8);
  rows = fit_rows_setting;
  run_fit(rows, 1'b1, "workload fit");
  per_row = real'(rows_time_last - rows_time_first) / 4.0 / real'(rows_value_last - rows_value_first);
  read_bank(valid, bank);
  read_coefficients();
  check_fit(rows_expected(rows, align_offset_now), align_offset_now, 8);
  check_exact_fit(rows_expected(rows, align_offset_now), align_offset_now, 8, bank, "workload fit");
  wait_cycles(100);
  measure_nmse(4096, after_db);
  note($sformatf("distortion of the PA output: %.1f dB before the fit, %.1f dB after the swap", before_db, after_db));
  if (after_db > before_db - 6.0)
    fail($sformatf("swapped tables reduce the distortion by only %.1f dB, fewer than 6 dB", before_db - after_db));

  tx_window_on = 1'b0;
  rate = real'(tx_window_outputs) / real'(cycle - window_start);
  $display("FIGURE tx_samples_per_cycle %.4f", rate);
  $display("FIGURE engine_cycles_per_row %.1f", per_row);
  $display("FIGURE forward_latency_cycles %0d", forward);
  $display("FIGURE passthrough_latency_cycles %0d", passthrough);
  note(
    "engine_cycles_per_row is the slope of ROWS_TAKEN over time in clk_div4 cycles (4 clk_root cycles each)");
  if (forward != FORWARD_LATENCY)
    fail($sformatf("forward latency %0d cycles, expected %0d", forward, FORWARD_LATENCY));
  if (passthrough != PASS_LATENCY)
    fail($sformatf("pass-through latency %0d cycles, expected %0d", passthrough, PASS_LATENCY));
  if (rate < 0.999)
    fail($sformatf("tx_in throughput %.4f samples per cycle", rate));
  if (per_row > 240.0 || per_row <= 0.0)
    fail($sformatf("engine takes %.1f clk_div4 cycles per row, more than 240", per_row));
endtask

// DR-01, DR-09, DR-14: known tables through TABLE_WINDOW, software swaps, every output bit for bit
task automatic test_actuator();
  bit valid;
  bit bank;
  bring_up();
  check_models();

  // Identity before the first swap, with gaps in tx_in_valid
  tx_mode = TX_RANDOM;
  tx_valid_percent = 85;
  pt_valid_percent = 50;
  wait_cycles(300);
  read_bank(valid, bank);
  if (valid || bank)
    fail("tables_valid or bank set after rst_n");

  // Table window refusals
  begin
    logic [1:0] response;
    logic [31:0] data;
    read_reply(table_address(0, 3, 1'b1), data, response);
    if (response !== SLVERR)
      fail("TABLE_WINDOW read not refused");
    write_reply(table_address(TAPS, 3, 1'b0) & 16'h23ff, 32'h1234_5678, 4'hf, response);
    if (TAPS < 4 && response !== SLVERR)
      fail("TABLE_WINDOW gain write to tap TAPS not refused");
    write_reply(table_address(TAPS, 3, 1'b1) & 16'h23ff, 32'h1234_5678, 4'hf, response);
    if (TAPS < 4 && response !== SLVERR)
      fail("TABLE_WINDOW slope write to tap TAPS not refused");
  end

  // DR-09 software load and swap; DR-01 every bin edge bit for bit
  load_tables(0);
  software_swap("first software swap");
  play_vector(0, "set a");
  load_tables(1);

  // DR-14 swaps landing in each clk_root cycle of the vector stream
  /*verilator unroll_disable*/
  for (int k = 0; k < 4; k++) begin
    int start;
    bit before_bank;
    before_bank = cfg_bank;
    vector_set = -1;
    vector_position = 0;
    vector_finished = 1'b0;
    tx_mode = TX_VECTOR;
    wait_cycles(100 + k);
    swaps_seen = 0;
    software_swap($sformatf("swap %0d in the vector stream", k));
    wait (vector_finished);
    tx_mode = TX_RANDOM;
    wait_cycles(40);
    if (swaps_seen != 1)
      fail($sformatf("swap %0d: dac_out changed half %0d times", k, swaps_seen));
    else
      note($sformatf("swap %0d: dac_out takes the new half from cycle %0d", k, swap_seen_cycle));
    if (cfg_bank == before_bank)
      fail($sformatf("swap %0d: bank did not flip", k));
  end

  // Saturating set in the idle half
  load_tables(2);
  software_swap("swap to the saturating set");
  play_vector(2, "set c");
  software_swap("swap back");
  play_vector(cfg_bank == 1 ? 0 : 1, "back to the previous set");
endtask

task automatic play_vector(input int set, input string what);
  longint checked_before;
  checked_before = vector_checked;
  vector_set = set;
  /*verilator unroll_disable*/
  for (int m = 0; m < TAPS; m++)
    if (shadow[m][cfg_bank][0] != table_memory[(set * TAPS + m) * BINS])
      fail($sformatf("%s: the active half does not hold set %0d", what, set));
  vector_position = 0;
  vector_finished = 1'b0;
  tx_mode = TX_IDLE;
  wait_cycles(8);
  tx_mode = TX_VECTOR;
  wait (vector_finished);
  wait_cycles(FORWARD_LATENCY + 4);
  vector_set = -1;
  tx_mode = TX_RANDOM;
  if (vector_checked - checked_before < vector_length - 10)
    fail($sformatf("%s: only %0d outputs compared with the vector file", what, vector_checked - checked_before));
endtask

task automatic test_regs();
  logic [31:0] data;
  logic [1:0] response;
  logic [15:0] unmapped [8];
  bit good;

  bring_up(COEF_WINDOW + 16'h24);
  check_reset_values("after rst_n");
  expect_coefficients_refused("before the first fit");
  tx_mode = TX_SIGNAL;

  // Read and write of every RW field
  begin
    logic [15:0] addresses [6];
    logic [31:0] masks [6];
    addresses = '{LOOP_DELAY, ALIGN_OFFSET, ROW_COUNT, FIT_ROWS, FORGET_K, IRQ_ENABLE};
    masks = '{32'h3ff, 32'h1f, 32'h3ff, 32'h3ff, 32'hf, 32'h7};
    /*verilator unroll_disable*/
    for (int r = 0; r < 6; r++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 3; p++) begin
        logic [31:0] pattern;
        pattern = p == 0 ? 32'hffff_ffff : p == 1 ? 32'h0 : random32();
        write_register(addresses[r], pattern);
        expect_register(addresses[r], pattern & masks[r], "read back");
      end
    end
    write_register(CONTROL, 32'hffff_fff0 | ENGINE_ENABLE | AUTO_SWAP);
    expect_register(CONTROL, ENGINE_ENABLE | AUTO_SWAP, "CONTROL read back");
    write_register(CONTROL, 32'h0);
  end

  // wstrb other than 4'hF: SLVERR and no effect
  write_register(LOOP_DELAY, 32'd20);
  /*verilator unroll_disable*/
  for (int s = 0; s < 15; s++) begin
    write_reply(LOOP_DELAY, 32'd33, 4'(s), response);
    if (response !== SLVERR)
      fail($sformatf("write with wstrb %h not refused", s));
  end
  expect_register(LOOP_DELAY, 32'd20, "after refused strobes");

  // Unmapped addresses and read-only registers
  unmapped = '{16'h0030, 16'h00fc, 16'h0800, 16'h0ffc, 16'h2400, 16'h3070, 16'h4000, 16'hfffc};
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++) begin
    read_register(unmapped[k], data, SLVERR);
    write_register(unmapped[k], 32'h5a5a_5a5a, SLVERR);
  end
  write_register(ID, 32'h0, SLVERR);
  write_register(STATUS, 32'hffff_ffff, SLVERR);
  write_register(ROWS_TAKEN, 32'hffff, SLVERR);
  write_register(REF_WINDOW, 32'h1, SLVERR);
  write_register(COEF_WINDOW, 32'h1, SLVERR);
  expect_register(ID, ID_VALUE, "ID after a write");
  expect_register(STATUS, 32'h0, "STATUS after a write");
  expect_register(COMMAND, 32'h0, "COMMAND read");
  // Unaligned address
  read_register(LOOP_DELAY + 16'h2, data, SLVERR);
  write_register(LOOP_DELAY + 16'h1, 32'd21, SLVERR);
  expect_register(LOOP_DELAY, 32'd20, "LOOP_DELAY after an unaligned write");

  // COMMAND refusals
  write_register(COMMAND, ROWS_START, SLVERR);
  write_register(COMMAND, 32'h0);
  write_register(CONTROL, CAPTURE_RESET);
  write_register(COMMAND, CAPTURE_START, SLVERR);
  read_register(REF_WINDOW, data, SLVERR);
  write_register(CONTROL, 32'h0);
  write_register(LOOP_DELAY, 32'd8);
  loop_delay_now = 8;
  start_capture();
  expect_register(STATUS, 32'h1, "STATUS during a capture");
  write_register(COMMAND, CAPTURE_START, SLVERR);
  write_register(COMMAND, CAPTURE_START | ROWS_START, SLVERR);
  read_register(OBS_WINDOW + 16'h10, data, SLVERR);
  finish_capture(good);
  if (!good)
    fail("capture ended bad");
  read_register(REF_WINDOW, data);

  // Coefficient reads in and after engine reset, before the first fit
  write_register(CONTROL, ENGINE_RESET);
  read_register(COEF_WINDOW, data, SLVERR);
  expect_register(STATUS, 32'h2, "STATUS in engine reset");
  write_register(CONTROL, 32'h0);
  read_register(COEF_WINDOW + 16'h6c, data, SLVERR);

  // IRQ_STATUS is write-1-to-clear and irq follows the enables
  expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS after a good capture");
  write_register(IRQ_ENABLE, 32'h6);
  wait_cycles(6);
  if (s_irq)
    fail("irq high with capture_done not enabled");
  write_register(IRQ_ENABLE, 32'h1);
  wait_cycles(6);
  if (!s_irq)
    fail("irq low with capture_done set and enabled");
  write_register(IRQ_STATUS, 32'h0);
  expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
  write_register(IRQ_STATUS, 32'h1);
  expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 1");
  wait_cycles(6);
  if (s_irq)
    fail("irq high after the clear");

  // A write and a read in the same cycle: the write first
  begin
    logic [1:0] write_response;
    axi_call(1'b1, 1'b1, LOOP_DELAY, 32'd77, 4'hf, LOOP_DELAY, 1'b0, write_response, response, data);
    if (write_response !== OKAY || response !== OKAY || data !== 32'd77)
      fail($sformatf("same-cycle write and read of LOOP_DELAY: read %0d, responses %0d %0d", data, write_response,
                     response));
    axi_call(1'b1, 1'b1, IRQ_ENABLE, 32'h2, 4'hf, IRQ_ENABLE, 1'b0, write_response, response, data);
    if (data !== 32'h2)
      fail($sformatf("same-cycle write and read of IRQ_ENABLE: read %0h", data));
  end

  // Back-pressure on the responses
  axi_backpressure = 1'b1;
  /*verilator unroll_disable*/
  for (int k = 0; k < 20; k++) begin
    write_register(ALIGN_OFFSET, k);
    expect_register(ALIGN_OFFSET, k, "under back-pressure");
    read_register(REF_WINDOW + 16'(4 * k), data);
  end
  axi_backpressure = 1'b0;

  // A capture that runs empty ends bad
  write_register(ALIGN_OFFSET, 32'd8);
  write_register(IRQ_STATUS, 32'h7);
  start_capture();
  wait_cycles(300);
  obs_stream_on = 1'b0;
  wait_cycles(60);
  obs_stream_on = 1'b1;
  finish_capture(good);
  expect_register(STATUS, 32'h6, "STATUS after an underflow");
  expect_register(IRQ_STATUS, 32'h2, "IRQ_STATUS after an underflow");
  write_register(COMMAND, ROWS_START, SLVERR);
  probe_windows(OKAY, SLVERR, OKAY, "idle before the first fit");
endtask

// DR-06: captures at several clk_obs phases and offsets; review cases (5) and (6)
task automatic test_capture();
  real ppm [4];
  real phase [4];
  int delay;
  bit good;
  logic [31:0] data;
  bring_up();
  tx_mode = TX_SIGNAL;
  pt_valid_percent = 30;
  wait_cycles(100);

  // First capture with the default LOOP_DELAY, then the loop delay set from the correlation
  checked_capture("capture at LOOP_DELAY 8");
  delay = found_offset;
  if (delay < 8)
    delay = 8;
  write_register(LOOP_DELAY, delay);
  loop_delay_now = delay;

  ppm = '{100.0, -100.0, 0.0, 100.0};
  phase = '{0.25, 0.4, 0.6, 0.85};
  /*verilator unroll_disable*/
  for (int k = 0; k < 4; k++) begin
    int previous;
    previous = found_offset;
    set_obs_ppm(ppm[k]);
    shift_obs_phase(phase[k]);
    wait_cycles(50);
    checked_capture($sformatf("capture at %.0f ppm, phase step %.2f", ppm[k], phase[k]));
    note($sformatf("clk_obs %.0f ppm: reference offset %0d, observation offset %0d", ppm[k], capture_edge_offset,
                   found_offset));
    if (found_offset < 6 || found_offset > 10)
      fail($sformatf("offset %0d after LOOP_DELAY %0d, expected 8 within the FIFO's uncertainty", found_offset, delay));
  end
  set_obs_ppm(0.0);
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);

  // Review case (6): rows wait for COMMAND.rows_start
  write_register(FIT_ROWS, 32'd1023);
  write_register(ROW_COUNT, 32'd16);
  write_register(CONTROL, ENGINE_ENABLE);
  wait_cycles(3000);
  expect_register(ROWS_TAKEN, 32'h0, "before rows_start");
  expect_register(STATUS, 32'h2, "STATUS before rows_start");
  run_rows(16, 30000, "rows after rows_start");

  // Underflow ends a capture bad, with the pairs written so far. The gap moves until one capture has popped an odd
  // number of samples, whose last one must stay unwritten.
  begin
    bit odd_end;
    odd_end = 1'b0;
    write_register(IRQ_STATUS, 32'h7);
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 4 && !odd_end; attempt++) begin
      obs_previous = obs_buffer;
      start_capture();
      wait_cycles(400 + 3 * attempt);
      obs_stream_on = 1'b0;
      wait_cycles(40);
      obs_stream_on = 1'b1;
      finish_capture(good);
      if (good)
        fail("capture with an observation gap ended good");
      expect_bad_capture("capture with an observation gap");
      read_buffers();
      odd_end = check_partial_observation(1'b1, $sformatf("observation gap %0d", attempt)) % 2 == 1;
    end
    if (!odd_end)
      fail("no capture with an observation gap popped an odd number of samples");
  end

  // Overflow: clk_obs 3% fast fills the FIFO, the first dropped word ends the capture bad, and no word was
  // overwritten before that
  obs_previous = obs_buffer;
  set_obs_ppm(30000.0);
  wait_cycles(20);
  start_capture();
  finish_capture(good);
  if (good)
    fail("capture with clk_obs 3% fast ended good");
  expect_bad_capture("capture with clk_obs 3% fast");
  set_obs_ppm(0.0);
  read_buffers();
  void'(check_partial_observation(1'b0, "overflow"));
  wait_cycles(20);
  checked_capture("capture after the bad ones");
endtask

// DR-05: rows and swaps started at both clk_div2 phases of the clk_div4 cycle
task automatic test_rows();
  bit valid;
  bit bank;
  int rows_phases [2];
  int swap_phases [2];
  bring_up();
  tx_mode = TX_SIGNAL;
  pt_valid_percent = 60;
  wait_cycles(100);
  checked_capture("rows capture");
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);
  rows_phases = '{0, 0};
  swap_phases = '{0, 0};
  /*verilator unroll_disable*/
  for (int k = 0; k < 4; k++) begin
    run_fit(16, k == 3, $sformatf("fit %0d", k), k % 2);
    rows_phases[rows_phase]++;
    if (k != 3) begin
      swaps_seen = 0;
      software_swap($sformatf("software swap %0d", k), (k + 1) % 2);
      swap_phases[swap_phase]++;
    end
  end
  note($sformatf("rows_start at a shared edge %0d times, between %0d times; table_swap %0d and %0d times",
                 rows_phases[0], rows_phases[1], swap_phases[0], swap_phases[1]));
  if (rows_phases[0] == 0 || rows_phases[1] == 0 || swap_phases[0] == 0 || swap_phases[1] == 0)
    fail("rows_start or table_swap did not meet both clk_div2 phases");
  probe_windows(OKAY, OKAY, OKAY, "after the fits");

  // rst_n after completed fits, then a fresh fit
  root_reset(last_div4_edge() + 8);
  first_access_after_rst_n(COEF_WINDOW + 16'h1c);
  expect_coefficients_refused("after rst_n that followed completed fits");
  tx_mode = TX_SIGNAL;
  checked_capture("capture after rst_n");
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);
  run_fit(16, 1'b0, "fit after rst_n", -1, 1'b1);
  read_bank(valid, bank);
  read_coefficients();
  check_watched_word("fit after rst_n");
  check_exact_fit(rows_expected(16, align_offset_now), align_offset_now, 8, !bank, "fit after rst_n");
endtask

// rst_n alone in mid-traffic, swept over four clk_root cycles of a clk_div4 period (DR-02, DR-03, DR-07, DR-09,
// review cases (1), (3), (4))
task automatic test_reset_root();
  bit valid;
  bit bank;
  bring_up();
  /*verilator unroll_disable*/
  for (int k = 0; k < 4; k++) begin
    longint at;
    random_traffic(random_range(200, 1500));
    if (k == 1) begin
      // Rows and observation pointers in flight
      tx_mode = TX_SIGNAL;
      checked_capture("before rst_n");
      write_register(ALIGN_OFFSET, found_offset);
      align_offset_now = found_offset;
      write_register(ROW_COUNT, 300);
      write_register(FIT_ROWS, 1023);
      write_register(CONTROL, ENGINE_ENABLE);
      write_register(COMMAND, ROWS_START);
      wait_cycles(random_range(500, 3000));
    end
    if (k == 2)
      start_capture();
    at = last_div4_edge() + 8 + k;
    note($sformatf("rst_n in cycle %0d, %0d cycles after a clk_div4 edge", at, k));
    if (k == 3) begin
      // Review case (4): a write held through rst_n is taken only after release
      fork
        begin
          wait_until(at + 3);
          held_write();
        end
      join_none
    end
    root_reset(at);
    if (k != 3)
      first_access_after_rst_n(k == 2 ? COEF_WINDOW + 16'h34 : ID);
    else
      wait (!axi_busy);
    check_after_root_reset(k == 3);
  end

  // Review case (1): an odd number of swaps, then rst_n
  load_tables(0);
  software_swap("odd swap");
  tx_mode = TX_RANDOM;
  wait_cycles(100);
  root_reset(last_div4_edge() + 8);
  first_access_after_rst_n();
  wait_cycles(1000);
  read_bank(valid, bank);
  if (valid || bank)
    fail("tables_valid or bank set after rst_n that followed an odd number of swaps");

  // DR-09: rst_n in mid-refill
  tx_mode = TX_SIGNAL;
  checked_capture("before the refill");
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);
  write_register(FIT_ROWS, 16);
  write_register(ROW_COUNT, 16);
  write_register(CONTROL, ENGINE_ENABLE | AUTO_SWAP);
  write_register(COMMAND, ROWS_START);
  wait_status(ENGINE_REFILL, 1'b1, 40000, "refill start");
  root_reset(cycle + 2);
  first_access_after_rst_n(COEF_WINDOW);
  wait_cycles(500);
  read_bank(valid, bank);
  if (valid || bank)
    fail("tables_valid or bank set after rst_n in mid-refill");
endtask

task automatic held_write();
  logic [1:0] write_response;
  logic [1:0] unused_response;
  logic [31:0] unused_data;
  axi_call(1'b1, 1'b0, LOOP_DELAY, 32'd21, 4'hf, 16'h0, 1'b1, write_response, unused_response, unused_data);
  if (write_response !== OKAY)
    fail("write held through rst_n not answered OKAY");
  if (last_accept_release_edge + 1 < AXI_FIRST_EDGE)
    fail($sformatf("write held through rst_n accepted at axi_aclk edge %0d after release", last_accept_release_edge + 1));
  else
    note($sformatf("write held through rst_n accepted at axi_aclk edge %0d after release", last_accept_release_edge + 1));
endtask

task automatic check_after_root_reset(input bit held);
  expect_register(ID, ID_VALUE, "after rst_n");
  expect_register(CONTROL, 32'h0, "after rst_n");
  expect_register(STATUS, 32'h0, "after rst_n");
  expect_register(IRQ_STATUS, 32'h0, "after rst_n");
  expect_register(ROWS_TAKEN, 32'h0, "after rst_n");
  expect_register(LOOP_DELAY, held ? 32'd21 : 32'd8, "after rst_n");
  expect_register(FIT_ROWS, 32'd128, "after rst_n");
  loop_delay_now = held ? 21 : 8;
  align_offset_now = 8;
  have_good_capture = 1'b0;
  if (s_irq)
    fail("irq high after rst_n");
  probe_windows(OKAY, SLVERR, OKAY, "after rst_n");

  // The next capture holds no sample from before the reset, and its rows are counted once
  tx_mode = TX_SIGNAL;
  pt_valid_percent = 70;
  checked_capture("after rst_n");
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);
  write_register(FIT_ROWS, 1023);
  write_register(ROW_COUNT, 8);
  write_register(CONTROL, ENGINE_ENABLE);
  run_rows(8, 20000, "rows after rst_n");
  write_register(CONTROL, 32'h0);
endtask

// obs_rst_n alone in mid-capture, at four clk_obs phases (DR-03, DR-07)
task automatic test_reset_obs();
  bit good;
  logic [31:0] status;
  bring_up();
  tx_mode = TX_SIGNAL;
  pt_valid_percent = 40;
  wait_cycles(100);
  checked_capture("first capture");
  /*verilator unroll_disable*/
  for (int k = 0; k < 4; k++) begin
    shift_obs_phase(0.25 + 0.1 * real'(random_range(0, 5)));
    wait_cycles(20);
    start_capture();
    wait_cycles(random_range(300, 700));
    obs_reset(last_div4_edge() + 8 + k);
    expect_register(LOOP_DELAY, 32'd8, "during the observation reset");
    finish_capture(good);
    read_status(status);
    if (good || !status[CAPTURE_BAD])
      fail($sformatf("capture cut by obs_rst_n did not end bad (STATUS %03h)", status));
    write_register(COMMAND, ROWS_START, SLVERR);
    probe_windows(OKAY, SLVERR, OKAY, "after obs_rst_n");
    checked_capture($sformatf("capture after obs_rst_n %0d", k));
  end

  // A capture started in the first cycle after obs_rst_n waits for the FIFO
  obs_reset(last_div4_edge() + 8);
  checked_capture("capture at obs_rst_n release");

  // A capture started during obs_rst_n takes as sample 0 the word pushed at the third clk_obs edge after the
  // release, the first edge at which the synchronized write-side reset is inactive (LOOP_DELAY 8)
  begin
    longint release_push;
    obs_reset_at = cycle + 1;
    wait (obs_resetting);
    start_capture();
    if (!obs_resetting)
      fail("capture_start during obs_rst_n was accepted after the release");
    wait (!obs_resetting);
    checked_capture_started("capture started during obs_rst_n");
    release_push = pushes - 1;
    while (release_push > 0 && push_time[int'((release_push - 1) % PUSH_SIZE)] > obs_rise_time)
      release_push--;
    if (capture_first_push != release_push + 2 + (loop_delay_now - 8))
      fail($sformatf("capture started during obs_rst_n: sample 0 pushed at clk_obs edge %0d after the release, expected 3",
                     capture_first_push - release_push + 1));
    else
      note("capture started during obs_rst_n: sample 0 pushed at the third clk_obs edge after the release");
  end

  // obs_rst_n during a capture, then rst_n during the next one
  start_capture();
  wait_cycles(500);
  root_reset(last_div4_edge() + 9);
  first_access_after_rst_n();
  tx_mode = TX_SIGNAL;
  checked_capture("capture after rst_n in mid-capture");
endtask

// CONTROL.engine_reset alone: a fresh fit after it (DR-02), and mid-refill with active tables (review case (2))
task automatic test_reset_engine();
  real first_re [ELEMENTS];
  real first_im [ELEMENTS];
  real second_re [ELEMENTS];
  real second_im [ELEMENTS];
  logic [31:0] data;
  bit valid;
  bit bank;
  bit same;
  int rows;
  rows = 32;
  bring_up();
  tx_mode = TX_SIGNAL;
  pt_valid_percent = 50;
  load_tables(0);
  software_swap("set a active");
  checked_capture("engine capture");
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);
  expect_coefficients_refused("before the first fit");

  run_fit(rows, 1'b1, "first fit");
  read_coefficients();
  first_re = engine_re;
  first_im = engine_im;
  read_bank(valid, bank);
  check_exact_fit(rows_expected(rows, align_offset_now), align_offset_now, 8, bank, "first fit");
  wait_cycles(300);
  software_swap("back to set a");
  wait_cycles(300);

  run_fit(rows, 1'b0, "second fit without reset");
  read_coefficients();
  second_re = engine_re;
  second_im = engine_im;
  same = 1'b1;
  /*verilator unroll_disable*/
  for (int e = 0; e < ELEMENTS; e++)
    same &= second_re[e] == first_re[e] && second_im[e] == first_im[e];
  note(same ? "the second fit repeats the first" : "the second fit carries the first fit's rows");

  // DR-02: engine reset while idle, at the minimum length; the next fit starts fresh
  control_pulse(ENGINE_RESET, ENGINE_ENABLE);
  expect_register(ROWS_TAKEN, 32'h0, "after engine_reset");
  probe_windows(OKAY, OKAY, OKAY, "first access after engine_reset");
  expect_coefficients_kept("after engine_reset while idle");
  run_fit(rows, 1'b0, "fit after engine_reset");
  read_coefficients();
  /*verilator unroll_disable*/
  for (int e = 0; e < ELEMENTS; e++)
    if (engine_re[e] != first_re[e] || engine_im[e] != first_im[e])
      fail($sformatf("fit after engine_reset differs from the first fit at coefficient %0d", e));

  // Engine reset held longer, with the windows probed during it
  write_register(CONTROL, ENGINE_RESET);
  probe_windows(OKAY, SLVERR, OKAY, "during engine_reset");
  expect_register(STATUS, 32'h2 | (32'(cfg_valid) << TABLES_VALID) | (32'(cfg_bank) << BANK), "STATUS during engine_reset");
  write_register(CONTROL, 32'h0);
  expect_coefficients_kept("after a long engine_reset while idle");

  // Review case (2): set b active, engine refilling the idle half, engine_reset alone
  load_tables(1);
  software_swap("set b active");
  read_bank(valid, bank);
  forget_half(!bank);
  write_register(FIT_ROWS, rows);
  write_register(ROW_COUNT, rows);
  write_register(CONTROL, ENGINE_ENABLE | AUTO_SWAP);
  write_register(COMMAND, ROWS_START);
  wait_status(ENGINE_REFILL, 1'b1, rows * 1200 + 4000, "refill start");
  control_pulse(ENGINE_RESET, ENGINE_ENABLE | AUTO_SWAP);
  wait_cycles(3000);
  begin
    bit valid_after;
    bit bank_after;
    logic [31:0] status;
    read_status(status);
    valid_after = status[TABLES_VALID];
    bank_after = status[BANK];
    if (bank_after != bank || !valid_after || status[SWAP_PENDING] || status[ENGINE_REFILL])
      fail($sformatf("engine_reset in mid-refill: STATUS %03h, bank was %0d", status, bank));
  end
  if (cfg_bank != bank || next_pending)
    fail("dac_out left the active tables after engine_reset in mid-refill");
  probe_windows(OKAY, SLVERR, OKAY, "after engine_reset in mid-refill");
  expect_coefficients_refused("after engine_reset in mid-refill");

  // Coefficients refused until the next refill completes
  control_pulse(ENGINE_RESET, ENGINE_ENABLE | AUTO_SWAP);
  expect_coefficients_refused("after an idle engine_reset that follows a refill cut short");
  checked_capture("capture after engine_reset");
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);
  read_register(COEF_WINDOW + 16'h40, data, SLVERR);
  run_fit(rows, 1'b1, "fit after engine_reset in mid-refill", -1, 1'b1);
  read_bank(valid, bank);
  read_coefficients();
  check_watched_word("fit after engine_reset in mid-refill");
  check_exact_fit(rows_expected(rows, align_offset_now), align_offset_now, 8, bank,
                  "fit after engine_reset in mid-refill");
  wait_cycles(500);
endtask

// CONTROL.capture_reset alone in mid-capture and mid-rows
task automatic test_reset_capture();
  bit good;
  logic [31:0] value;
  logic [31:0] later;
  bring_up();
  tx_mode = TX_SIGNAL;
  pt_valid_percent = 50;
  wait_cycles(100);
  checked_capture("first capture");
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);
  /*verilator unroll_disable*/
  for (int k = 0; k < 4; k++) begin
    start_capture();
    wait_cycles(random_range(50, 900));
    if (k % 2 == 1)
      @(posedge axi_aclk);
    control_pulse(CAPTURE_RESET, 32'h0);
    // First access after the reset
    read_register(REF_WINDOW + 16'(4 * k), value);
    expect_register(STATUS, 32'h0, "capture status after capture_reset");
    write_register(COMMAND, ROWS_START, SLVERR);
    checked_capture($sformatf("capture after capture_reset %0d", k));
  end

  // Windows during a longer capture reset
  write_register(CONTROL, CAPTURE_RESET);
  probe_windows(SLVERR, SLVERR, OKAY, "during capture_reset");
  write_register(COMMAND, CAPTURE_START, SLVERR);
  write_register(COMMAND, ROWS_START, SLVERR);
  write_register(CONTROL, 32'h0);
  checked_capture("capture after the long capture_reset");
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);

  // Mid-rows: the rows stop, and the next rows are counted once
  write_register(FIT_ROWS, 1023);
  write_register(ROW_COUNT, 40);
  write_register(CONTROL, ENGINE_ENABLE);
  write_register(COMMAND, ROWS_START);
  begin
    longint start;
    start = cycle;
    do
      read_register(ROWS_TAKEN, value);
    while (value < 1 && cycle - start < 20000);
    probe_windows(SLVERR, SLVERR, OKAY, "during rows");
    do
      read_register(ROWS_TAKEN, value);
    while (value < 5 && cycle - start < 20000);
  end
  control_pulse(CAPTURE_RESET, ENGINE_ENABLE);
  wait_cycles(2000);
  read_register(ROWS_TAKEN, value);
  wait_cycles(3000);
  read_register(ROWS_TAKEN, later);
  if (later != value)
    fail("rows still taken after capture_reset");
  expect_register(STATUS, 32'h0, "after capture_reset in mid-rows");
  checked_capture("capture after capture_reset in mid-rows");
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);
  write_register(ROW_COUNT, 10);
  run_rows(10, 20000, "rows after capture_reset");
endtask

// Every reset at once, at its minimum length, from a random state
task automatic test_reset_all();
  bit valid;
  bit bank;
  bring_up();
  /*verilator unroll_disable*/
  for (int k = 0; k < 2; k++) begin
    longint at;
    random_traffic(random_range(300, 1200));
    tx_mode = TX_SIGNAL;
    checked_capture("before the resets");
    write_register(ALIGN_OFFSET, found_offset);
    write_register(ROW_COUNT, 200);
    write_register(FIT_ROWS, 1023);
    write_register(CONTROL, ENGINE_ENABLE);
    write_register(COMMAND, ROWS_START);
    wait_cycles(random_range(400, 2000));
    start_capture_and_resets(k);
    first_access_after_rst_n(k == 1 ? COEF_WINDOW + 16'h68 : ID);
    check_after_root_reset(1'b0);
  end

  // A fit and a swap still work, counted from a fresh engine
  tx_mode = TX_SIGNAL;
  control_pulse(ENGINE_RESET, 32'h0);
  expect_coefficients_refused("engine_reset with no fit since rst_n");
  checked_capture("capture for the last fit");
  align_offset_now = found_offset;
  write_register(ALIGN_OFFSET, found_offset);
  run_fit(16, 1'b1, "fit after all resets");
  read_coefficients();
  read_bank(valid, bank);
  if (!valid)
    fail("no swap after the fit");
endtask

// CONTROL reset bits, then rst_n and obs_rst_n in the same cycle
task automatic start_capture_and_resets(input int k);
  longint at;
  write_register(CONTROL, ENGINE_ENABLE | ENGINE_RESET | CAPTURE_RESET);
  at = last_accept_cycle + 1 + k;
  obs_reset_at = at;
  root_reset(at);
endtask

// Scan mode: clk_scan running in functional mode first, then scan_mode = 1 with scan_en = 0, where every domain
// captures on clk_scan and rst_n bypasses the reset synchronizers
task automatic test_scan();
  bring_up();
  tx_mode = TX_SIGNAL;
  pt_valid_percent = 50;
  wait_cycles(100);

  // clk_scan must not reach any domain while scan_mode = 0
  checked_capture("capture with clk_scan running");
  write_register(ALIGN_OFFSET, found_offset);
  align_offset_now = found_offset;
  write_register(ROW_COUNT, 8);
  write_register(FIT_ROWS, 1023);
  write_register(CONTROL, ENGINE_ENABLE);
  run_rows(8, 20000, "rows with clk_scan running");

  // Into scan mode under rst_n, switching the clock muxes while clk_root and clk_scan are both low
  tx_mode = TX_IDLE;
  pt_valid_percent = 0;
  wait_cycles(40);
  scan_active = 1'b1;
  rst_n = 1'b0;
  wait_cycles(20);
  @(negedge clk_scan);
  @(negedge clk_root);
  #(period_ns / 8.0);
  scan_mode = 1'b1;
  scan_tx_percent = 100;

  // rst_n released a little after a clk_scan edge: the next edge is the first active one, so the first valid
  // dac_out follows 13 edges later
  repeat (4) @(posedge clk_scan);
  #(0.35 * SCAN_PERIOD_NS);
  rst_n = 1'b1;
  repeat (40) @(posedge clk_scan);
  scan_tx_percent = 80;
  repeat (40) @(posedge clk_scan);

  // rst_n low across exactly one clk_scan edge, then across three
  #(0.35 * SCAN_PERIOD_NS);
  rst_n = 1'b0;
  @(posedge clk_scan);
  #(0.35 * SCAN_PERIOD_NS);
  rst_n = 1'b1;
  repeat (30) @(posedge clk_scan);
  #(0.35 * SCAN_PERIOD_NS);
  rst_n = 1'b0;
  repeat (3) @(posedge clk_scan);
  #(0.35 * SCAN_PERIOD_NS);
  rst_n = 1'b1;
  repeat (40) @(posedge clk_scan);
  #(0.35 * SCAN_PERIOD_NS);
  note($sformatf("scan mode: %0d clk_scan edges, dac_out checked at %0d edges, %0d of them valid", scan_edges,
                 scan_checked, scan_valid_checked));
  if (scan_valid_checked < 80)
    fail($sformatf("scan mode: only %0d valid dac_out samples checked", scan_valid_checked));
endtask
