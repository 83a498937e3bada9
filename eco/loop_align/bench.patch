diff -ruN a/tests/tb/bench_align.svh b/tests/tb/bench_align.svh
--- a/tests/tb/bench_align.svh
+++ b/tests/tb/bench_align.svh
@@ -0,0 +1,625 @@
+// Loop alignment: band-limited receiver, alignment filter and its firmware, included inside sardoal_dpd_tb
+
+localparam int FILTER_TAPS = 6;
+localparam int FILTER_CENTRE = 3;
+localparam real FILTER_BAND = 0.4;
+localparam int LAG_TAPS = 16;
+localparam int LAG_FIRST_POSITION = -7;
+localparam real LAG_BAND = 0.72;
+localparam int LAG_FIT_FIRST = 40;
+localparam int LAG_FIT_LAST = 469;
+localparam int LAG_COLUMNS = 6;
+localparam real LAG_SPAN = 0.75;
+localparam real LAG_STEP = 0.05;
+localparam real LAG_WINDOW = 0.1;
+localparam real LAG_RESOLUTION = 0.001;
+localparam real ALIGN_SETTLED = 0.005;
+localparam int ALIGN_PASSES = 4;
+localparam int RECEIVER_TAPS = 32;
+localparam int ALIGN_ROWS = 150;
+localparam int ALIGN_FORGET_K = 15;
+localparam real ALIGN_DELAY_TOLERANCE = 0.01;
+localparam int SOLVE_SIZE = 16;
+
+// Filter coefficients as the bench believes them loaded, and the instant they take the reference at
+int align_taps [FILTER_TAPS];
+real align_instant;
+
+function automatic void reset_alignment_filter();
+  /*verilator unroll_disable*/
+  for (int j = 0; j < FILTER_TAPS; j++)
+    align_taps[j] = j == FILTER_CENTRE ? 1 << 14 : 0;
+  align_instant = 0.0;
+endfunction
+
+function automatic bit same_taps(input int a [FILTER_TAPS], input int b [FILTER_TAPS]);
+  /*verilator unroll_disable*/
+  for (int j = 0; j < FILTER_TAPS; j++)
+    if (a[j] != b[j])
+      return 1'b0;
+  return 1'b1;
+endfunction
+
+function automatic bit alignment_filter_at_reset();
+  /*verilator unroll_disable*/
+  for (int j = 0; j < FILTER_TAPS; j++)
+    if (align_taps[j] != (j == FILTER_CENTRE ? 1 << 14 : 0))
+      return 1'b0;
+  return 1'b1;
+endfunction
+
+// Reference sample around clk_root edge m, as the capture unit filters it
+function automatic logic [31:0] filtered_reference(input longint m);
+  longint sum_i;
+  longint sum_q;
+  sum_i = 0;
+  sum_q = 0;
+  /*verilator unroll_disable*/
+  for (int j = 0; j < FILTER_TAPS; j++) begin
+    logic [31:0] v;
+    v = dac_log[slot(m + FILTER_CENTRE - j)];
+    sum_i += longint'(align_taps[j]) * longint'(part(v, 0));
+    sum_q += longint'(align_taps[j]) * longint'(part(v, 1));
+  end
+  return pack(sat16((sum_i + 8192) >>> 14), sat16((sum_q + 8192) >>> 14));
+endfunction
+
+// Band-limited receiver ----------------------------------------------------------------------------------------------
+
+function automatic real sinc(input real x);
+  if (x == 0.0)
+    return 1.0;
+  return $sin(3.141592653589793 * x) / (3.141592653589793 * x);
+endfunction
+
+// PA output at a time in clk_root samples, from the logged samples through a Blackman-windowed sinc
+function automatic logic [47:0] band_observation(input real instant);
+  longint base;
+  real fraction;
+  real sum_i;
+  real sum_q;
+  real total;
+  longint yi;
+  longint yq;
+  base = longint'($floor(instant));
+  fraction = instant - real'(base);
+  sum_i = 0.0;
+  sum_q = 0.0;
+  total = 0.0;
+  /*verilator unroll_disable*/
+  for (int k = 1 - RECEIVER_TAPS; k <= RECEIVER_TAPS; k++) begin
+    real x;
+    real weight;
+    x = fraction - real'(k);
+    weight = sinc(x) * (0.42 + 0.5 * $cos(3.141592653589793 * x / real'(RECEIVER_TAPS))
+                        + 0.08 * $cos(2.0 * 3.141592653589793 * x / real'(RECEIVER_TAPS)));
+    sum_i += weight * real'($signed(pa_log[slot(base + k)][23:0]));
+    sum_q += weight * real'($signed(pa_log[slot(base + k)][47:24]));
+    total += weight;
+  end
+  yi = sat24(longint'($floor(sum_i / total + 0.5)));
+  yq = sat24(longint'($floor(sum_q / total + 0.5)));
+  return {yq[23:0], yi[23:0]};
+endfunction
+
+// Receiver latencies in clk_root samples, from +obs_delay=LIST (commas between entries)
+real receiver_delays [$];
+
+function automatic void parse_delays(input string text);
+  int start;
+  start = 0;
+  /*verilator unroll_disable*/
+  for (int k = 0; k <= text.len(); k++)
+    if (k == text.len() || text[k] == ",") begin
+      if (k > start)
+        receiver_delays.push_back(text.substr(start, k - 1).atoreal());
+      start = k + 1;
+    end
+endfunction
+
+// The latency takes out the drift of clk_obs since the start, so that the loop delay has the fraction and parity
+// asked for at any time. It must leave RECEIVER_TAPS logged samples after the instant, and the next edge comes up to
+// one clk_obs period after the word is formed.
+function automatic void set_receiver_delay(input real samples);
+  real drift;
+  drift = obs_next_ns - obs_start_ns;
+  drift -= 2.0 * period_ns * $floor(drift / (2.0 * period_ns) + 0.5);
+  receiver_band = 1'b1;
+  receiver_latency_ns = samples * period_ns + drift;
+  if (samples < real'(RECEIVER_TAPS) + 4.0)
+    fail($sformatf("receiver latency %.3f clk_root samples leaves fewer than %0d samples after the instant", samples,
+                   RECEIVER_TAPS));
+endfunction
+
+// Least-squares interpolators ----------------------------------------------------------------------------------------
+
+// Solves a x = b for the leading size rows, by elimination with partial pivoting
+function automatic void solve_real(inout real a [SOLVE_SIZE][SOLVE_SIZE], inout real b [SOLVE_SIZE], input int size,
+                                   output real x [SOLVE_SIZE]);
+  /*verilator unroll_disable*/
+  for (int c = 0; c < size; c++) begin
+    int pivot;
+    pivot = c;
+    /*verilator unroll_disable*/
+    for (int r = c + 1; r < size; r++)
+      if ((a[r][c] < 0.0 ? -a[r][c] : a[r][c]) > (a[pivot][c] < 0.0 ? -a[pivot][c] : a[pivot][c]))
+        pivot = r;
+    /*verilator unroll_disable*/
+    for (int k = 0; k < size; k++) begin
+      real t;
+      t = a[c][k];
+      a[c][k] = a[pivot][k];
+      a[pivot][k] = t;
+    end
+    begin
+      real t;
+      t = b[c];
+      b[c] = b[pivot];
+      b[pivot] = t;
+    end
+    /*verilator unroll_disable*/
+    for (int r = c + 1; r < size; r++) begin
+      real f;
+      f = a[r][c] / a[c][c];
+      /*verilator unroll_disable*/
+      for (int k = c; k < size; k++)
+        a[r][k] -= f * a[c][k];
+      b[r] -= f * b[c];
+    end
+  end
+  /*verilator unroll_disable*/
+  for (int c = size - 1; c >= 0; c--) begin
+    real s;
+    s = b[c];
+    /*verilator unroll_disable*/
+    for (int k = c + 1; k < size; k++)
+      s -= a[c][k] * x[k];
+    x[c] = s / a[c][c];
+  end
+  /*verilator unroll_disable*/
+  for (int c = size; c < SOLVE_SIZE; c++)
+    x[c] = 0.0;
+endfunction
+
+// Weights of the least-squares interpolator for a band of +-band/2 at the given tap positions
+function automatic void interpolator(input int taps, input real positions [SOLVE_SIZE], input real band,
+                                     input real instant, output real weights [SOLVE_SIZE]);
+  real r [SOLVE_SIZE][SOLVE_SIZE];
+  real g [SOLVE_SIZE];
+  /*verilator unroll_disable*/
+  for (int j = 0; j < SOLVE_SIZE; j++) begin
+    g[j] = j < taps ? sinc(band * (positions[j] - instant)) : 0.0;
+    /*verilator unroll_disable*/
+    for (int k = 0; k < SOLVE_SIZE; k++)
+      r[j][k] = j < taps && k < taps ? sinc(band * (positions[j] - positions[k])) : 0.0;
+  end
+  solve_real(r, g, taps, weights);
+endfunction
+
+// ALIGN_FILTER taps for the reference at m(i) + instant, in Q2.14
+function automatic void filter_for(input real instant, output int taps [FILTER_TAPS]);
+  real positions [SOLVE_SIZE];
+  real weights [SOLVE_SIZE];
+  /*verilator unroll_disable*/
+  for (int j = 0; j < SOLVE_SIZE; j++)
+    positions[j] = real'(FILTER_CENTRE - j);
+  interpolator(FILTER_TAPS, positions, FILTER_BAND, instant, weights);
+  /*verilator unroll_disable*/
+  for (int j = 0; j < FILTER_TAPS; j++)
+    taps[j] = int'(q14(weights[j]));
+endfunction
+
+// The interpolator arithmetic runs in processes of their own, so that it is compiled once
+bit filter_request;
+real filter_request_instant;
+int filter_taps [FILTER_TAPS];
+
+initial begin
+  filter_request = 1'b0;
+  forever begin
+    wait (filter_request);
+    filter_for(filter_request_instant, filter_taps);
+    filter_request = 1'b0;
+  end
+end
+
+task automatic compute_filter(input real instant, output int taps [FILTER_TAPS]);
+  filter_request_instant = instant;
+  filter_request = 1'b1;
+  wait (!filter_request);
+  taps = filter_taps;
+endtask
+
+task automatic load_alignment_filter(input real instant);
+  int taps [FILTER_TAPS];
+  logic [1:0] response;
+  bit taken;
+  compute_filter(instant, taps);
+  taken = 1'b1;
+  /*verilator unroll_disable*/
+  for (int k = 0; k < FILTER_TAPS / 2; k++) begin
+    write_reply(ALIGN_FILTER0 + 16'(4 * k), {taps[2 * k + 1][15:0], taps[2 * k][15:0]}, 4'hf, response);
+    if (response !== OKAY) begin
+      fail($sformatf("write of ALIGN_FILTER%0d: response %0d", k, response));
+      taken = 1'b0;
+    end
+  end
+  if (!taken)
+    return;
+  /*verilator unroll_disable*/
+  for (int k = 0; k < FILTER_TAPS / 2; k++)
+    expect_register(ALIGN_FILTER0 + 16'(4 * k), {taps[2 * k + 1][15:0], taps[2 * k][15:0]}, "alignment filter");
+  align_taps = taps;
+  align_instant = instant;
+endtask
+
+// Fractional lag -----------------------------------------------------------------------------------------------------
+
+// Window sample at full scale 1.0, zero outside the window
+function automatic void window_sample(input logic [31:0] buffer [SAMPLES], input int n, output real re, output real im);
+  if (n < 0 || n >= SAMPLES) begin
+    re = 0.0;
+    im = 0.0;
+  end else begin
+    re = real'(part(buffer[n], 0)) / 32768.0;
+    im = real'(part(buffer[n], 1)) / 32768.0;
+  end
+endfunction
+
+// Reference window at k - lag (decimated samples) by the 16-tap interpolator, for the fitted observation samples and
+// the two before them
+function automatic void delayed_reference(input real lag, output real z_re [SAMPLES], output real z_im [SAMPLES]);
+  real positions [SOLVE_SIZE];
+  real weights [SOLVE_SIZE];
+  int base;
+  base = int'($floor(-lag));
+  /*verilator unroll_disable*/
+  for (int j = 0; j < SOLVE_SIZE; j++)
+    positions[j] = real'(LAG_FIRST_POSITION + j);
+  interpolator(LAG_TAPS, positions, LAG_BAND, -lag - real'(base), weights);
+  /*verilator unroll_disable*/
+  for (int k = 0; k < SAMPLES; k++) begin
+    z_re[k] = 0.0;
+    z_im[k] = 0.0;
+    if (k >= LAG_FIT_FIRST - 2 && k <= LAG_FIT_LAST)
+      /*verilator unroll_disable*/
+      for (int j = 0; j < LAG_TAPS; j++) begin
+        real re;
+        real im;
+        window_sample(ref_buffer, k + base + LAG_FIRST_POSITION + j, re, im);
+        z_re[k] += weights[j] * re;
+        z_im[k] += weights[j] * im;
+      end
+  end
+endfunction
+
+// Normalized cross-correlation of the observation with the delayed reference
+function automatic real lag_correlation(input real lag);
+  real z_re [SAMPLES];
+  real z_im [SAMPLES];
+  real sum_re;
+  real sum_im;
+  real energy;
+  delayed_reference(lag, z_re, z_im);
+  sum_re = 0.0;
+  sum_im = 0.0;
+  energy = 0.0;
+  /*verilator unroll_disable*/
+  for (int k = LAG_FIT_FIRST; k <= LAG_FIT_LAST; k++) begin
+    real o_re;
+    real o_im;
+    window_sample(obs_buffer, k, o_re, o_im);
+    sum_re += z_re[k] * o_re + z_im[k] * o_im;
+    sum_im += z_re[k] * o_im - z_im[k] * o_re;
+    energy += z_re[k] * z_re[k] + z_im[k] * z_im[k];
+  end
+  return (sum_re * sum_re + sum_im * sum_im) / energy;
+endfunction
+
+// Residual of the observation fitted by r and r |r|^2 of the delayed reference, each at lags 0, 1 and 2, relative to
+// the observation energy
+function automatic void lag_columns(input real z_re [SAMPLES], input real z_im [SAMPLES], input int k,
+                                   output real c_re [LAG_COLUMNS], output real c_im [LAG_COLUMNS]);
+  /*verilator unroll_disable*/
+  for (int a = 0; a < LAG_COLUMNS / 2; a++) begin
+    real power;
+    power = z_re[k - a] * z_re[k - a] + z_im[k - a] * z_im[k - a];
+    c_re[a] = z_re[k - a];
+    c_im[a] = z_im[k - a];
+    c_re[a + LAG_COLUMNS / 2] = z_re[k - a] * power;
+    c_im[a + LAG_COLUMNS / 2] = z_im[k - a] * power;
+  end
+endfunction
+
+function automatic real lag_residual(input real lag);
+  real z_re [SAMPLES];
+  real z_im [SAMPLES];
+  real normal [SOLVE_SIZE][SOLVE_SIZE];
+  real right [SOLVE_SIZE];
+  real x [SOLVE_SIZE];
+  real error;
+  real power;
+  delayed_reference(lag, z_re, z_im);
+
+  // Normal equations of the complex fit, as a real system in (Re x, Im x)
+  /*verilator unroll_disable*/
+  for (int j = 0; j < SOLVE_SIZE; j++) begin
+    right[j] = 0.0;
+    /*verilator unroll_disable*/
+    for (int k = 0; k < SOLVE_SIZE; k++)
+      normal[j][k] = j == k && j >= 2 * LAG_COLUMNS ? 1.0 : 0.0;
+  end
+  /*verilator unroll_disable*/
+  for (int k = LAG_FIT_FIRST; k <= LAG_FIT_LAST; k++) begin
+    real o_re;
+    real o_im;
+    real c_re [LAG_COLUMNS];
+    real c_im [LAG_COLUMNS];
+    window_sample(obs_buffer, k, o_re, o_im);
+    lag_columns(z_re, z_im, k, c_re, c_im);
+    /*verilator unroll_disable*/
+    for (int a = 0; a < LAG_COLUMNS; a++) begin
+      /*verilator unroll_disable*/
+      for (int b = 0; b < LAG_COLUMNS; b++) begin
+        real g_re;
+        real g_im;
+        g_re = c_re[a] * c_re[b] + c_im[a] * c_im[b];
+        g_im = c_re[a] * c_im[b] - c_im[a] * c_re[b];
+        normal[a][b] += g_re;
+        normal[a][b + LAG_COLUMNS] -= g_im;
+        normal[a + LAG_COLUMNS][b] += g_im;
+        normal[a + LAG_COLUMNS][b + LAG_COLUMNS] += g_re;
+      end
+      right[a] += c_re[a] * o_re + c_im[a] * o_im;
+      right[a + LAG_COLUMNS] += c_re[a] * o_im - c_im[a] * o_re;
+    end
+  end
+  solve_real(normal, right, 2 * LAG_COLUMNS, x);
+
+  error = 0.0;
+  power = 0.0;
+  /*verilator unroll_disable*/
+  for (int k = LAG_FIT_FIRST; k <= LAG_FIT_LAST; k++) begin
+    real o_re;
+    real o_im;
+    real c_re [LAG_COLUMNS];
+    real c_im [LAG_COLUMNS];
+    window_sample(obs_buffer, k, o_re, o_im);
+    lag_columns(z_re, z_im, k, c_re, c_im);
+    power += o_re * o_re + o_im * o_im;
+    /*verilator unroll_disable*/
+    for (int a = 0; a < LAG_COLUMNS; a++) begin
+      o_re -= x[a] * c_re[a] - x[a + LAG_COLUMNS] * c_im[a];
+      o_im -= x[a] * c_im[a] + x[a + LAG_COLUMNS] * c_re[a];
+    end
+    error += o_re * o_re + o_im * o_im;
+  end
+  return error / power;
+endfunction
+
+bit lag_request;
+bit lag_request_residual;
+real lag_request_value;
+real lag_value;
+
+initial begin
+  lag_request = 1'b0;
+  forever begin
+    wait (lag_request);
+    if (lag_request_residual)
+      lag_value = lag_residual(lag_request_value);
+    else
+      lag_value = lag_correlation(lag_request_value);
+    lag_request = 1'b0;
+  end
+end
+
+task automatic evaluate_lag(input bit residual, input real lag, output real value);
+  lag_request_residual = residual;
+  lag_request_value = lag;
+  lag_request = 1'b1;
+  wait (!lag_request);
+  value = lag_value;
+endtask
+
+// Lag in decimated samples: the correlation peak on a grid around the whole lag, then the least residual near it by
+// golden-section search
+task automatic measure_lag(input int whole, output real lag, output real residual);
+  real peak;
+  real best;
+  real low;
+  real high;
+  real inner_low;
+  real inner_high;
+  real value_low;
+  real value_high;
+  real ratio;
+  int steps;
+  steps = int'(2.0 * LAG_SPAN / LAG_STEP + 0.5);
+  peak = real'(whole);
+  best = -1.0;
+  /*verilator unroll_disable*/
+  for (int s = 0; s <= steps; s++) begin
+    real value;
+    evaluate_lag(1'b0, real'(whole) - LAG_SPAN + real'(s) * LAG_STEP, value);
+    if (value > best) begin
+      best = value;
+      peak = real'(whole) - LAG_SPAN + real'(s) * LAG_STEP;
+    end
+  end
+
+  ratio = ($sqrt(5.0) - 1.0) / 2.0;
+  low = peak - LAG_WINDOW;
+  high = peak + LAG_WINDOW;
+  inner_low = high - ratio * (high - low);
+  inner_high = low + ratio * (high - low);
+  evaluate_lag(1'b1, inner_low, value_low);
+  evaluate_lag(1'b1, inner_high, value_high);
+  while (high - low > LAG_RESOLUTION) begin
+    if (value_low < value_high) begin
+      high = inner_high;
+      inner_high = inner_low;
+      value_high = value_low;
+      inner_low = high - ratio * (high - low);
+      evaluate_lag(1'b1, inner_low, value_low);
+    end else begin
+      low = inner_low;
+      inner_low = inner_high;
+      value_low = value_high;
+      inner_high = low + ratio * (high - low);
+      evaluate_lag(1'b1, inner_high, value_high);
+    end
+  end
+  lag = (low + high) / 2.0;
+  evaluate_lag(1'b1, lag, residual);
+endtask
+
+// Loop delay the last capture really had: reference instant of buffer sample 0 plus twice the index, less the
+// receiver's instant for the observation sample of that index, averaged over the fitted samples
+function automatic real true_loop_delay();
+  longint command_edge;
+  longint first;
+  real sum;
+  command_edge = axi_index_of(capture_command_cycle);
+  first = axi_edge_cycle[int'((command_edge + capture_edge_offset + 1) % AXI_LOG)] - 1;
+  sum = 0.0;
+  /*verilator unroll_disable*/
+  for (int k = LAG_FIT_FIRST; k <= LAG_FIT_LAST; k++)
+    sum += real'(first + 2 * k) - push_instant[int'((capture_first_push + k) % PUSH_SIZE)];
+  return sum / real'(LAG_FIT_LAST - LAG_FIT_FIRST + 1);
+endfunction
+
+// Test ---------------------------------------------------------------------------------------------------------------
+
+// The spec's coefficients for the instant 0.5, against the firmware's arithmetic
+task automatic check_filter_formula();
+  int taps [FILTER_TAPS];
+  int expected [FILTER_TAPS];
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 2; k++) begin
+    if (k == 0)
+      expected = '{302, -1873, 9767, 9767, -1873, 302};
+    else
+      expected = '{0, 0, 0, 1 << 14, 0, 0};
+    compute_filter(k == 0 ? 0.5 : 0.0, taps);
+    if (!same_taps(taps, expected))
+      fail($sformatf("alignment filter for %.1f: %0d %0d %0d %0d %0d %0d", k == 0 ? 0.5 : 0.0, taps[0], taps[1],
+                     taps[2], taps[3], taps[4], taps[5]));
+  end
+endtask
+
+// One cold start at a receiver latency: measure the delay, set the filter, capture again, fit and swap
+task automatic align_loop(input real samples, input int run);
+  real before_db;
+  real after_db;
+  real lag;
+  real residual;
+  real delay;
+  real truth;
+  real instant;
+  real first_delay;
+  int aligned;
+  int passes;
+  int rows;
+  bit valid;
+  bit bank;
+  string name;
+
+  name = $sformatf("align %.3f", samples);
+  set_receiver_delay(samples);
+  tx_mode = TX_SIGNAL;
+  wait_cycles(200);
+  measure_nmse(4096, before_db);
+  write_register(FORGET_K, ALIGN_FORGET_K);
+
+  // Steps 1 and 2 at the reset filter, then steps 3 and 4 until a capture confirms the alignment
+  checked_capture({name, ", first capture"});
+  passes = 0;
+  forever begin
+    measure_lag(found_offset, lag, residual);
+    delay = 2.0 * lag - align_instant;
+    truth = true_loop_delay();
+    note($sformatf("%s: filter at %.3f, whole lag %0d, lag %.3f (residual %.1f dB), loop delay %.3f clk_root samples, receiver gives %.3f",
+                   name, align_instant, found_offset, lag, decibel(residual), delay, truth));
+    if (delay - truth > ALIGN_DELAY_TOLERANCE || truth - delay > ALIGN_DELAY_TOLERANCE)
+      fail($sformatf("%s: measured loop delay %.3f, the receiver gives %.3f clk_root samples", name, delay, truth));
+    if (passes == 0)
+      first_delay = delay;
+    else if (2.0 * (lag - real'(found_offset)) <= ALIGN_SETTLED && 2.0 * (real'(found_offset) - lag) <= ALIGN_SETTLED)
+      break;
+    if (passes == ALIGN_PASSES) begin
+      fail($sformatf("%s: lag still %.3f clk_root samples from a whole lag after %0d filter settings", name,
+                     2.0 * (lag - real'(found_offset)), passes));
+      break;
+    end
+
+    aligned = int'($floor((delay + 1.5) / 2.0));
+    instant = 2.0 * real'(aligned) - delay;
+    if (aligned < 2 || aligned > 29) begin
+      loop_delay_now = loop_delay_now + aligned - 8 < 8 ? 8 : loop_delay_now + aligned - 8;
+      write_register(LOOP_DELAY, loop_delay_now);
+    end
+    load_alignment_filter(instant);
+    checked_capture({name, ", aligned capture"});
+    passes++;
+  end
+
+  // Fit, refill and automatic swap
+  align_offset_now = found_offset;
+  write_register(ALIGN_OFFSET, found_offset);
+  rows = ALIGN_ROWS;
+  run_fit(rows, 1'b1, {name, " fit"});
+  read_bank(valid, bank);
+  read_coefficients();
+  check_fit(rows_expected(rows, align_offset_now), align_offset_now, ALIGN_FORGET_K);
+  check_exact_fit(rows_expected(rows, align_offset_now), align_offset_now, ALIGN_FORGET_K, bank, {name, " fit"});
+  wait_cycles(100);
+  measure_nmse(4096, after_db);
+  note($sformatf("%s: fit residual %.1f dB below the uncorrected, %.1f dB from the float fit; distortion %.1f dB before, %.1f dB after",
+                 name, decibel(fit_uncorrected / fit_engine), decibel(fit_difference), before_db, after_db));
+  if (after_db > before_db - 6.0)
+    fail($sformatf("%s: swapped tables reduce the distortion by only %.1f dB, fewer than 6 dB", name,
+                   before_db - after_db));
+  $display("FIGURE align%0d_delay_samples %.3f", run, first_delay);
+  $display("FIGURE align%0d_filter_settings %0d", run, passes);
+  $display("FIGURE align%0d_fit_gain_db %.1f", run, decibel(fit_uncorrected / fit_engine));
+  $display("FIGURE align%0d_float_distance_db %.1f", run, decibel(fit_difference));
+  $display("FIGURE align%0d_nmse_gain_db %.1f", run, before_db - after_db);
+endtask
+
+// rst_n with the transmitter idle
+task automatic restart_for_alignment();
+  tx_mode = TX_IDLE;
+  wait_cycles(40);
+  root_reset(last_div4_edge() + 8);
+  first_access_after_rst_n();
+endtask
+
+// Cold starts at every latency of +obs_delay, with rst_n between them
+task automatic align_cold_starts();
+  /*verilator unroll_disable*/
+  for (int k = 0; k < receiver_delays.size(); k++) begin
+    if (k > 0)
+      restart_for_alignment();
+    align_loop(receiver_delays[k], k);
+  end
+endtask
+
+task automatic test_align();
+  bring_up();
+  check_filter_formula();
+  if (receiver_delays.size() == 0)
+    receiver_delays.push_back(40.0);
+  align_cold_starts();
+endtask
+
+// Cold starts of the capture run, after its own checks and rst_n. clk_obs runs at exactly half the clk_root rate
+// here, as in the specification's Convergence section, so the period is set directly (set_obs_ppm keeps the 1 fs).
+task automatic align_after_capture();
+  set_obs_ppm(0.0);
+  obs_period_ns = 2.0 * period_ns;
+  pt_valid_percent = 0;
+  restart_for_alignment();
+  check_filter_formula();
+  align_cold_starts();
+endtask
diff -ruN a/tests/tb/bench_flows.svh b/tests/tb/bench_flows.svh
--- a/tests/tb/bench_flows.svh
+++ b/tests/tb/bench_flows.svh
@@ -174,10 +174,13 @@
 endfunction
 
 function automatic logic [31:0] reference_at(input longint edge_index);
-  return dac_log[slot(axi_edge_cycle[int'(edge_index % AXI_LOG)] - 1)];
+  longint m;
+  m = axi_edge_cycle[int'(edge_index % AXI_LOG)] - 1;
+  return alignment_filter_at_reset() ? dac_log[slot(m)] : filtered_reference(m);
 endfunction
 
-// The reference buffer holds the dac_out register at every clk_div2 edge after the command, with no gap
+// The reference buffer holds the dac_out register, through the alignment filter, at every clk_div2 edge after the
+// command, with no gap
 function automatic void check_reference();
   longint command_edge;
   int found;
@@ -199,7 +202,8 @@
   end
   capture_edge_offset = found;
   if (found < 0) begin
-    fail("reference buffer is not the dac_out register at 512 consecutive clk_div2 edges after capture_start");
+    fail($sformatf("reference buffer is not the %s dac_out register at 512 consecutive clk_div2 edges after capture_start",
+                   alignment_filter_at_reset() ? "plain" : "filtered"));
     for (int i = 0; i < 4; i++)
       note($sformatf("  ref[%0d] %08h; dac_out at edges +%0d..: %08h %08h %08h %08h", i, ref_buffer[i], i + 1,
                      reference_at(command_edge + i + 1), reference_at(command_edge + i + 2),
@@ -312,6 +316,12 @@
   longint command_edge;
   int best;
   int count;
+  // The band-limited receiver takes the PA output between clk_root samples, so no sample source matches
+  if (receiver_band) begin
+    found_offset = correlate_offset();
+    note($sformatf("alignment offset %0d by cross-correlation", found_offset));
+    return;
+  end
   command_edge = axi_index_of(capture_command_cycle);
   capture_true_offset = -1;
   best = 0;
@@ -1240,17 +1250,21 @@
 
   bring_up(COEF_WINDOW + 16'h24);
   check_reset_values("after rst_n");
+  expect_register(ALIGN_FILTER0, 32'h0, "after rst_n");
+  expect_register(ALIGN_FILTER1, 32'h4000_0000, "after rst_n");
+  expect_register(ALIGN_FILTER2, 32'h0, "after rst_n");
   expect_coefficients_refused("before the first fit");
   tx_mode = TX_SIGNAL;
 
   // Read and write of every RW field
   begin
-    logic [15:0] addresses [6];
-    logic [31:0] masks [6];
-    addresses = '{LOOP_DELAY, ALIGN_OFFSET, ROW_COUNT, FIT_ROWS, FORGET_K, IRQ_ENABLE};
-    masks = '{32'h3ff, 32'h1f, 32'h3ff, 32'h3ff, 32'hf, 32'hf};
+    logic [15:0] addresses [9];
+    logic [31:0] masks [9];
+    addresses = '{LOOP_DELAY, ALIGN_OFFSET, ROW_COUNT, FIT_ROWS, FORGET_K, IRQ_ENABLE, ALIGN_FILTER0, ALIGN_FILTER1,
+                  ALIGN_FILTER2};
+    masks = '{32'h3ff, 32'h1f, 32'h3ff, 32'h3ff, 32'hf, 32'hf, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
     /*verilator unroll_disable*/
-    for (int r = 0; r < 6; r++) begin
+    for (int r = 0; r < 9; r++) begin
       /*verilator unroll_disable*/
       for (int p = 0; p < 3; p++) begin
         logic [31:0] pattern;
@@ -1262,6 +1276,9 @@
     write_register(CONTROL, 32'hffff_fff0 | ENGINE_ENABLE | AUTO_SWAP);
     expect_register(CONTROL, ENGINE_ENABLE | AUTO_SWAP, "CONTROL read back");
     write_register(CONTROL, 32'h0);
+    write_register(ALIGN_FILTER0, 32'h0);
+    write_register(ALIGN_FILTER1, 32'h4000_0000);
+    write_register(ALIGN_FILTER2, 32'h0);
   end
 
   // wstrb other than 4'hF: SLVERR and no effect
@@ -1275,7 +1292,7 @@
   expect_register(LOOP_DELAY, 32'd20, "after refused strobes");
 
   // Unmapped addresses and read-only registers
-  unmapped = '{16'h0030, 16'h00fc, 16'h0800, 16'h0ffc, 16'h2400, 16'h3070, 16'h4000, 16'hfffc};
+  unmapped = '{16'h003c, 16'h00fc, 16'h0800, 16'h0ffc, 16'h2400, 16'h3070, 16'h4000, 16'hfffc};
   /*verilator unroll_disable*/
   for (int k = 0; k < 8; k++) begin
     read_register(unmapped[k], data, SLVERR);
@@ -1308,6 +1325,8 @@
   write_register(COMMAND, CAPTURE_START, SLVERR);
   write_register(COMMAND, CAPTURE_START | ROWS_START, SLVERR);
   read_register(OBS_WINDOW + 16'h10, data, SLVERR);
+  write_register(ALIGN_FILTER0, 32'h1234_5678, SLVERR);
+  expect_register(ALIGN_FILTER0, 32'h0, "ALIGN_FILTER0 after a write during a capture");
   finish_capture(good);
   if (!good)
     fail("capture ended bad");
diff -ruN a/tests/tb/sardoal_dpd_tb.sv b/tests/tb/sardoal_dpd_tb.sv
--- a/tests/tb/sardoal_dpd_tb.sv
+++ b/tests/tb/sardoal_dpd_tb.sv
@@ -37,6 +37,9 @@
   localparam logic [15:0] FIT_ROWS = 16'h0024;
   localparam logic [15:0] FORGET_K = 16'h0028;
   localparam logic [15:0] ROWS_TAKEN = 16'h002C;
+  localparam logic [15:0] ALIGN_FILTER0 = 16'h0030;
+  localparam logic [15:0] ALIGN_FILTER1 = 16'h0034;
+  localparam logic [15:0] ALIGN_FILTER2 = 16'h0038;
   localparam logic [15:0] REF_WINDOW = 16'h1000;
   localparam logic [15:0] OBS_WINDOW = 16'h1800;
   localparam logic [15:0] TABLE_WINDOW = 16'h2000;
@@ -158,6 +161,7 @@
   real quarter_ns;
   real obs_period_ns;
   real obs_next_ns;
+  real obs_start_ns;
   real obs_ppm;
   real obs_phase;
   int errors;
@@ -312,7 +316,11 @@
   logic [47:0] push_word [PUSH_SIZE];
   logic push_valid [PUSH_SIZE];
   longint push_source [PUSH_SIZE];
+  real push_instant [PUSH_SIZE];
   real push_time [PUSH_SIZE];
+  bit receiver_band;
+  bit receiver_late;
+  real receiver_latency_ns;
   bit obs_stream_on;
   bit obs_count_on;
 
@@ -675,6 +683,7 @@
     cfg_valid = 1'b0;
     cfg_bank = 1'b0;
     next_pending = 1'b0;
+    reset_alignment_filter();
   endfunction
 
   // axi_aclk: period, pulse width and silence during rst_n
@@ -716,6 +725,7 @@
   always @(posedge clk_obs) begin
     longint index;
     longint source;
+    real instant;
     if (obs_resetting)
       obs_reset_edges++;
     index = pushes % PUSH_SIZE;
@@ -733,13 +743,26 @@
       end
     if (source < 1)
       source = 1;
+    instant = real'(source);
+    // The band-limited receiver takes the PA output at the edge that samples the word, less its latency
+    if (receiver_band) begin
+      instant = (obs_next_ns + obs_period_ns - receiver_latency_ns) / period_ns;
+      source = longint'($floor(instant + 0.5));
+      if ($floor(instant) + RECEIVER_TAPS > side_cycle && !receiver_late) begin
+        receiver_late = 1'b1;
+        fail($sformatf("receiver instant %.3f needs PA samples after cycle %0d", instant, side_cycle));
+      end
+    end
     // The counting stream carries the index of its push, bits 14:0 in I and 29:15 in Q, where the rounding keeps them
     if (obs_count_on)
       obs_in_data = {1'b0, pushes[29:15], 8'h0, 1'b0, pushes[14:0], 8'h0};
+    else if (receiver_band)
+      obs_in_data = instant < real'(RECEIVER_TAPS) ? 48'h0 : band_observation(instant);
     else
       obs_in_data = pa_log[slot(source)];
     obs_in_valid = obs_stream_on;
     push_source[int'(pushes % PUSH_SIZE)] = source;
+    push_instant[int'(pushes % PUSH_SIZE)] = instant;
     if (obs_resetting && obs_reset_edges >= 8) begin
       obs_rst_n = 1'b1;
       obs_resetting = 1'b0;
@@ -838,6 +861,7 @@
   `include "bench_engine.svh"
   `include "bench_swap_irq.svh"
   `include "bench_release_1_4.svh"
+  `include "bench_align.svh"
 
   // Run selection
   initial begin
@@ -855,6 +879,8 @@
     void'($value$plusargs("obs_phase=%f", obs_phase));
     void'($value$plusargs("fit_rows=%d", fit_rows_setting));
     void'($value$plusargs("period_ns=%f", period_ns));
+    if ($value$plusargs("obs_delay=%s", name))
+      parse_delays(name);
     if (period_ns <= 0.0) begin
       $display("BENCH FAIL: no clk_root period, +period_ns=<ns> is required");
       $error("no +period_ns");
@@ -866,6 +892,7 @@
       random_state = 1;
     set_obs_ppm(obs_ppm);
     obs_next_ns = obs_phase * obs_period_ns + obs_period_ns / 2.0;
+    obs_start_ns = obs_next_ns;
 
     $readmemh("tests/cases/tx_signal.hex", signal_memory);
     $readmemh("tests/cases/act_tables.hex", table_memory);
@@ -878,6 +905,9 @@
       vector_length++;
 
     initialise();
+    // The capture run keeps the default receiver until its alignment part
+    if (receiver_delays.size() > 0 && test_name != "capture")
+      set_receiver_delay(receiver_delays[0]);
     fork
       run_root_clock();
       run_obs_clock();
@@ -900,6 +930,8 @@
       "capture": begin
         test_capture();
         check_capture_while_filling();
+        if (receiver_delays.size() > 0)
+          align_after_capture();
       end
       "rows": test_rows();
       "reset_root": test_reset_root();
@@ -916,6 +948,7 @@
       "scan": test_scan();
       "swap_irq": test_swap_irq();
       "swap_irq_reset": test_swap_irq_reset();
+      "align": test_align();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -947,6 +980,8 @@
       "reset_all": limit_ns = 900000.0;
       "swap_irq": limit_ns = 900000.0;
       "swap_irq_reset": limit_ns = 900000.0;
+      "capture": limit_ns = 500000.0 + 400000.0 * real'(receiver_delays.size());
+      "align": limit_ns = 400000.0 * real'(receiver_delays.size() > 0 ? receiver_delays.size() : 1);
       default: limit_ns = 500000.0;
     endcase
     #(limit_ns);
@@ -1009,6 +1044,10 @@
     last_present_cycle = 0;
     last_response_cycle = 0;
     pushes = 0;
+    receiver_band = 1'b0;
+    receiver_latency_ns = 0.0;
+    receiver_late = 1'b0;
+    reset_alignment_filter();
     obs_stream_on = 1'b1;
     obs_count_on = 1'b0;
     tx_mode = TX_IDLE;
