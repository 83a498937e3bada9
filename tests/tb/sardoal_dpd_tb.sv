// Self-checking top-level testbench of sardoal_dpd
`timescale 1ns/1ps

module sardoal_dpd_tb;

  localparam int TAPS = 3;
  localparam int BINS = 32;
  localparam int ELEMENTS = 14;
  localparam int FORWARD_LATENCY = 13;
  localparam int PASS_LATENCY = 2;
  localparam int SYNC_EDGES = 2;
  localparam int AXI_FIRST_EDGE = 9;
  localparam int AXI_LIMIT = 16;
  localparam int SAMPLES = 512;
  localparam int SIGNAL_LENGTH = 4096;
  localparam int VECTOR_LIMIT = 1024;
  localparam int COEF_FRACTION = 24;
  localparam int APPROX_TOLERANCE = 64;
  localparam real OBS_LATENCY_NS = 30.0;
  localparam real SCAN_PERIOD_NS = 10.0;

  localparam int LOG_SIZE = 1 << 18;
  localparam int PUSH_SIZE = 1 << 17;
  localparam int AXI_LOG = 1 << 17;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] COMMAND = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] IRQ_STATUS = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] LOOP_DELAY = 16'h0018;
  localparam logic [15:0] ALIGN_OFFSET = 16'h001C;
  localparam logic [15:0] ROW_COUNT = 16'h0020;
  localparam logic [15:0] FIT_ROWS = 16'h0024;
  localparam logic [15:0] FORGET_K = 16'h0028;
  localparam logic [15:0] ROWS_TAKEN = 16'h002C;
  localparam logic [15:0] REF_WINDOW = 16'h1000;
  localparam logic [15:0] OBS_WINDOW = 16'h1800;
  localparam logic [15:0] TABLE_WINDOW = 16'h2000;
  localparam logic [15:0] COEF_WINDOW = 16'h3000;
  localparam logic [31:0] ID_VALUE = 32'h5344_5044;

  localparam logic [31:0] ENGINE_ENABLE = 32'h1;
  localparam logic [31:0] AUTO_SWAP = 32'h2;
  localparam logic [31:0] ENGINE_RESET = 32'h4;
  localparam logic [31:0] CAPTURE_RESET = 32'h8;
  localparam logic [31:0] CAPTURE_START = 32'h1;
  localparam logic [31:0] ROWS_START = 32'h2;
  localparam logic [31:0] TABLE_SWAP = 32'h4;

  localparam int CAPTURE_BUSY = 0;
  localparam int CAPTURE_DONE = 1;
  localparam int CAPTURE_BAD = 2;
  localparam int ROWS_BUSY = 3;
  localparam int ENGINE_BUSY = 4;
  localparam int ENGINE_REFILL = 5;
  localparam int SWAP_PENDING = 6;
  localparam int TABLES_VALID = 7;
  localparam int BANK = 8;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int UNKNOWN = 0;
  localparam int EXACT = 1;
  localparam int APPROX = 2;

  // Device under test
  logic clk_root;
  logic clk_scan;
  logic rst_n;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic [31:0] tx_in_data;
  logic tx_in_valid;
  wire [31:0] dac_out_data;
  wire dac_out_valid;
  logic [255:0] pt_in_data;
  logic pt_in_valid;
  wire [255:0] pt_out_data;
  wire pt_out_valid;
  logic clk_obs;
  logic obs_rst_n;
  logic [47:0] obs_in_data;
  logic obs_in_valid;
  wire axi_aclk;
  logic axi_awvalid;
  wire axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [15:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq;

  sardoal_dpd dut (
    .clk_root(clk_root),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_in_data(tx_in_data),
    .tx_in_valid(tx_in_valid),
    .dac_out_data(dac_out_data),
    .dac_out_valid(dac_out_valid),
    .pt_in_data(pt_in_data),
    .pt_in_valid(pt_in_valid),
    .pt_out_data(pt_out_data),
    .pt_out_valid(pt_out_valid),
    .clk_obs(clk_obs),
    .obs_rst_n(obs_rst_n),
    .obs_in_data(obs_in_data),
    .obs_in_valid(obs_in_valid),
    .axi_aclk(axi_aclk),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq)
  );

  `include "bench_math.svh"

  // Run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real quarter_ns;
  real obs_period_ns;
  real obs_next_ns;
  real obs_ppm;
  real obs_phase;
  int errors;
  int fit_rows_setting;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Seeded generator, independent of $urandom
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  // Vector files
  logic [31:0] signal_memory [SIGNAL_LENGTH];
  logic [63:0] table_memory [3 * TAPS * BINS];
  logic [35:0] vector_memory [VECTOR_LIMIT];
  logic [95:0] expected_memory [VECTOR_LIMIT];
  logic [79:0] pa_memory [256];
  logic [63:0] fit_memory [SAMPLES + ELEMENTS];
  int vector_length;

  // Clocks
  initial begin
    clk_root = 1'b0;
    clk_obs = 1'b0;
    clk_scan = 1'b0;
  end

  task automatic run_root_clock();
    longint k;
    k = 1;
    forever begin
      #(real'(k) * period_ns - $realtime);
      clk_root = 1'b1;
      #(real'(k) * period_ns + period_ns / 2.0 - $realtime);
      clk_root = 1'b0;
      k++;
    end
  endtask

  // The observation clock runs from obs_next_ns, so a phase step or a frequency change acts at the next edge
  task automatic run_obs_clock();
    forever begin
      #(obs_next_ns - $realtime);
      clk_obs = 1'b1;
      #(obs_next_ns + obs_period_ns / 2.0 - $realtime);
      clk_obs = 1'b0;
      obs_next_ns += obs_period_ns;
    end
  endtask

  // clk_obs runs at half the sample rate. Its nominal period is two clk_root periods plus 1 fs, the clk_obs period
  // listed for both speed grades, and its edges drift slowly across those of clk_div2 instead of locking to them.
  // A positive offset makes clk_obs fast.
  function automatic void set_obs_ppm(input real ppm);
    obs_ppm = ppm;
    obs_period_ns = (2.0 * period_ns + 1.0e-6) / (1.0 + ppm * 1.0e-6);
  endfunction

  // clk_scan runs only in the scan run, from time zero, in functional mode first
  task automatic run_scan_clock();
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      clk_scan = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      clk_scan = 1'b0;
    end
  endtask

  // Delays the next clk_obs edge, so clk_obs never gets a short period
  function automatic void shift_obs_phase(input real fraction);
    obs_next_ns += fraction * obs_period_ns;
  endfunction

  // Scan mode: the functional monitors stop and a checker on clk_scan takes over
  bit scan_active;
  longint scan_edges;
  longint scan_checked;
  longint scan_valid_checked;
  longint scan_axi_edges;
  real scan_edge_time;
  logic [32:0] scan_tx_log [64];
  logic [256:0] scan_pt_log [64];
  bit scan_reset_log [64];
  int scan_tx_percent;

  // Monitor state, sampled a quarter period after every clk_root edge
  longint cycle;
  event cycle_done;
  logic [31:0] dac_log [LOG_SIZE];
  logic dac_valid_log [LOG_SIZE];
  logic [32:0] tx_log [LOG_SIZE];
  logic [31:0] x_log [LOG_SIZE];
  logic phase_log [LOG_SIZE];
  logic [47:0] pa_log [LOG_SIZE];
  int vector_index_log [LOG_SIZE];
  logic [256:0] pt_log [16];

  logic s_awready;
  logic s_wready;
  logic s_bvalid;
  logic [1:0] s_bresp;
  logic s_arready;
  logic s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0] s_rresp;
  logic s_irq;
  logic s_awvalid;
  logic s_wvalid;
  logic s_arvalid;
  logic s_bready;
  logic s_rready;

  // Reset bookkeeping in clk_root cycles: rst_n driven low in root_fall, high in root_rise
  longint root_fall;
  longint root_rise;
  longint root_reset_at;
  int root_reset_length;
  longint obs_reset_at;
  real obs_fall_time;
  real obs_rise_time;
  bit obs_resetting;
  int obs_reset_edges;

  // AXI edges
  longint axi_edges;
  longint axi_edge_cycle [AXI_LOG];
  longint last_axi_cycle;
  real last_axi_rise;
  longint release_axi_edges;
  longint first_axi_after_release;
  bit axi_busy;

  // Observation pushes, one per clk_obs edge
  longint pushes;
  logic [47:0] push_word [PUSH_SIZE];
  logic push_valid [PUSH_SIZE];
  longint push_source [PUSH_SIZE];
  real push_time [PUSH_SIZE];
  bit obs_stream_on;

  // Stimulus
  typedef enum int {TX_IDLE, TX_SIGNAL, TX_VECTOR, TX_RANDOM} tx_mode_t;
  tx_mode_t tx_mode;
  int tx_valid_percent;
  int signal_position;
  int vector_position;
  bit vector_finished;
  int pt_valid_percent;

  // Actuator expectation
  bit cfg_valid;
  bit cfg_bank;
  bit next_pending;
  bit next_valid;
  bit next_bank;
  longint swap_seen_cycle;
  int swaps_seen;
  logic [63:0] shadow [TAPS][2][BINS];
  int shadow_state [TAPS][2];
  int vector_set;
  longint checked_exact;
  longint checked_approx;
  longint unchecked;
  longint vector_checked;
  int dac_mismatches;

  // Pass-through expectation
  logic [255:0] pt_hold;
  bit pt_hold_known;
  longint pt_checked;

  // Distortion measurement, PA output against tx_in of 13 cycles before
  bit nmse_on;
  real nmse_error;
  real nmse_power;

  // Throughput and latency figures
  longint tx_window_start;
  longint tx_window_outputs;
  bit tx_window_on;

  function automatic int slot(input longint n);
    return int'(n & (LOG_SIZE - 1));
  endfunction

  // Whether a clk_root edge in [first, last] had the root reset asserted
  function automatic bit reset_edge_in(input longint first, input longint last);
    longint reset_first;
    longint reset_last;
    reset_first = root_fall + 1;
    reset_last = root_rise == NEVER ? NEVER : root_rise + SYNC_EDGES;
    return first <= reset_last && last >= reset_first;
  endfunction

  // Expected actuator output for the sample of cycle c under one configuration
  function automatic int predict(input bit valid, input bit bank, input longint c, output logic [31:0] expected);
    logic [31:0] x [TAPS];
    logic [63:0] words [TAPS];
    int state;
    if (!valid) begin
      expected = x_log[slot(c)];
      return EXACT;
    end
    state = EXACT;
    /*verilator unroll_disable*/
    for (int m = 0; m < TAPS; m++) begin
      int bin;
      int fraction;
      if (reset_edge_in(c - 2 * m + 1, c))
        return UNKNOWN;
      x[m] = x_log[slot(c - 2 * m)];
      bin_fraction(x[m], bin, fraction);
      words[m] = shadow[m][bank][bin];
      if (shadow_state[m][bank] == UNKNOWN)
        return UNKNOWN;
      if (shadow_state[m][bank] == APPROX)
        state = APPROX;
    end
    expected = actuator_output(x, words);
    return state;
  endfunction

  function automatic bit agrees(input int state, input logic [31:0] expected, input logic [31:0] actual);
    int di;
    int dq;
    if (state == UNKNOWN)
      return 1'b1;
    if (state == EXACT)
      return expected == actual;
    di = part(expected, 0) - part(actual, 0);
    dq = part(expected, 1) - part(actual, 1);
    return di <= APPROX_TOLERANCE && di >= -APPROX_TOLERANCE && dq <= APPROX_TOLERANCE && dq >= -APPROX_TOLERANCE;
  endfunction

  function automatic void check_forward(input longint n);
    longint c;
    bit expected_valid;
    logic [31:0] now_value;
    logic [31:0] next_value;
    int now_state;
    int next_state;
    bit now_ok;
    bit next_ok;
    c = n - FORWARD_LATENCY;
    if (c < 1)
      return;
    expected_valid = reset_edge_in(c + 1, n) ? 1'b0 : tx_log[slot(c)][32];
    if (dac_out_valid !== expected_valid) begin
      if (dac_mismatches < 10)
        fail($sformatf("dac_out_valid %b in cycle %0d, expected %b (tx_in_valid of cycle %0d)", dac_out_valid, n,
                       expected_valid, c));
      dac_mismatches++;
      return;
    end
    if (!expected_valid)
      return;
    if (tx_window_on)
      tx_window_outputs++;
    // One prediction loop for the active configuration and, around a swap, the next one
    now_ok = 1'b0;
    next_ok = 1'b0;
    now_state = UNKNOWN;
    next_state = UNKNOWN;
    /*verilator unroll_disable*/
    for (int k = 0; k < (next_pending ? 2 : 1); k++) begin
      logic [31:0] value;
      int state;
      state = predict(k == 0 ? cfg_valid : next_valid, k == 0 ? cfg_bank : next_bank, c, value);
      if (k == 0) begin
        now_state = state;
        now_value = value;
        now_ok = agrees(state, value, dac_out_data);
      end else begin
        next_state = state;
        next_value = value;
        next_ok = agrees(state, value, dac_out_data);
      end
    end
    if (next_pending && next_ok && !now_ok) begin
      cfg_valid = next_valid;
      cfg_bank = next_bank;
      next_pending = 1'b0;
      swap_seen_cycle = n;
      swaps_seen++;
      now_state = next_state;
      now_ok = 1'b1;
    end
    if (!now_ok) begin
      if (dac_mismatches < 10)
        fail($sformatf("dac_out %08h in cycle %0d, expected %08h (tables_valid %0d, bank %0d, tx_in %08h of cycle %0d)",
                       dac_out_data, n, now_value, cfg_valid, cfg_bank, x_log[slot(c)], c));
      dac_mismatches++;
    end
    if (now_state == EXACT)
      checked_exact++;
    else if (now_state == APPROX)
      checked_approx++;
    else
      unchecked++;

    // Direct comparison with the vector file, when no swap can intervene
    if (vector_set >= 0 && !next_pending && vector_index_log[slot(c)] >= 0) begin
      logic [31:0] from_file;
      from_file = expected_memory[vector_index_log[slot(c)]][95 - 32 * vector_set -: 32];
      vector_checked++;
      if (from_file != dac_out_data) begin
        if (dac_mismatches < 10)
          fail($sformatf("dac_out %08h in cycle %0d differs from act_expected.hex line %0d set %0d (%08h)", dac_out_data,
                         n, vector_index_log[slot(c)], vector_set, from_file));
        dac_mismatches++;
      end
    end
  endfunction

  function automatic void check_passthrough(input longint n);
    longint c;
    bit expected_valid;
    logic [256:0] entry;
    c = n - PASS_LATENCY;
    if (c < 1)
      return;
    entry = pt_log[c & 15];
    expected_valid = reset_edge_in(c + 1, n) ? 1'b0 : entry[256];
    if (pt_out_valid !== expected_valid) begin
      fail($sformatf("pt_out_valid %b in cycle %0d, expected %b", pt_out_valid, n, expected_valid));
      return;
    end
    if (pt_out_valid) begin
      if (pt_out_data !== entry[255:0])
        fail($sformatf("pt_out_data in cycle %0d is not pt_in_data of cycle %0d", n, c));
      pt_hold = pt_out_data;
      pt_hold_known = 1'b1;
      pt_checked++;
    end else if (n == root_fall + 1) begin
      // The east register may still load at the edge that resets its valid, since its clock gate
      // enable is the west valid register of the cycle before.
      pt_hold = pt_out_data;
    end else if (pt_hold_known && pt_out_data !== pt_hold) begin
      fail($sformatf("pt_out_data changed in cycle %0d while pt_out_valid = 0", n));
      pt_hold = pt_out_data;
    end
  endfunction

  // Outputs while rst_n holds them, each kind reported once per reset
  logic [3:0] reset_reported;

  function automatic void check_reset_outputs(input longint n);
    logic [3:0] seen;
    if (n == root_fall + 1)
      reset_reported = '0;
    if (n < root_fall + 1 || root_rise != NEVER && n > root_rise + SYNC_EDGES)
      return;
    seen[0] = axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid;
    seen[1] = n >= root_fall + 2 && dac_out_valid;
    seen[2] = n >= root_fall + 2 && pt_out_valid;
    seen[3] = n >= root_fall + 2 && irq;
    for (int k = 0; k < 4; k++)
      if (seen[k] && !reset_reported[k]) begin
        string name;
        name = k == 0 ? "AXI ready or valid" : k == 1 ? "dac_out_valid" : k == 2 ? "pt_out_valid" : "irq";
        reset_reported[k] = 1'b1;
        fail($sformatf("%s high in cycle %0d during rst_n", name, n));
      end
  endfunction

  function automatic void drive_tx(input longint n);
    logic [31:0] data;
    bit valid;
    int index;
    index = -1;
    data = random32();
    valid = 1'b0;
    case (tx_mode)
      TX_SIGNAL: begin
        data = signal_memory[signal_position];
        valid = 1'b1;
        signal_position = (signal_position + 1) % SIGNAL_LENGTH;
      end
      TX_VECTOR: begin
        if (vector_position < vector_length) begin
          valid = vector_memory[vector_position][32];
          data = vector_memory[vector_position][31:0];
          index = vector_position;
          vector_position++;
        end else begin
          vector_finished = 1'b1;
        end
      end
      TX_RANDOM: begin
        valid = random_range(0, 99) < tx_valid_percent;
      end
      default: ;
    endcase
    tx_in_data = data;
    tx_in_valid = valid;
    tx_log[slot(n)] = {valid, data};
    x_log[slot(n)] = valid ? data : 32'h0;
    vector_index_log[slot(n)] = index;
  endfunction

  function automatic void drive_pt(input longint n);
    logic [255:0] data;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      data[32 * k +: 32] = random32();
    pt_in_data = data;
    pt_in_valid = random_range(0, 99) < pt_valid_percent;
    pt_log[n & 15] = {pt_in_valid, data};
  endfunction

  logic [31:0] pa_history [5];

  function automatic void update_pa(input longint n, input logic [31:0] dac);
    longint yi;
    longint yq;
    real ei;
    real eq;
    for (int k = 4; k > 0; k--)
      pa_history[k] = pa_history[k - 1];
    pa_history[0] = dac;
    pa_sample(pa_history[0], pa_history[2], pa_history[4], yi, yq);
    pa_log[slot(n)] = {yq[23:0], yi[23:0]};
    if (nmse_on) begin
      ei = real'(yi) / 8388608.0 - real'(part(tx_log[slot(n - FORWARD_LATENCY)][31:0], 0)) / 32768.0;
      eq = real'(yq) / 8388608.0 - real'(part(tx_log[slot(n - FORWARD_LATENCY)][31:0], 1)) / 32768.0;
      nmse_error += ei * ei + eq * eq;
      nmse_power += (real'(part(tx_log[slot(n - FORWARD_LATENCY)][31:0], 0)) / 32768.0) ** 2
                    + (real'(part(tx_log[slot(n - FORWARD_LATENCY)][31:0], 1)) / 32768.0) ** 2;
    end
  endfunction

  always @(posedge clk_root) begin
    #(quarter_ns);
    cycle = cycle + 1;
    s_awready = axi_awready;
    s_wready = axi_wready;
    s_bvalid = axi_bvalid;
    s_bresp = axi_bresp;
    s_arready = axi_arready;
    s_rvalid = axi_rvalid;
    s_rdata = axi_rdata;
    s_rresp = axi_rresp;
    s_irq = irq;
    s_awvalid = axi_awvalid;
    s_wvalid = axi_wvalid;
    s_arvalid = axi_arvalid;
    s_bready = axi_bready;
    s_rready = axi_rready;
    phase_log[slot(cycle - 1)] = last_axi_cycle == cycle;
    dac_log[slot(cycle)] = dac_out_data;
    dac_valid_log[slot(cycle)] = dac_out_valid;
    if (cycle > 2 && !scan_active)
      check_forward(cycle);

    if (cycle == root_reset_at) begin
      rst_n = 1'b0;
      root_fall = cycle;
      root_rise = NEVER;
      on_root_reset();
    end
    if (cycle == root_reset_at + root_reset_length) begin
      rst_n = 1'b1;
      root_rise = cycle;
      release_axi_edges = 0;
      first_axi_after_release = NEVER;
    end
    if (cycle == obs_reset_at) begin
      obs_rst_n = 1'b0;
      obs_fall_time = $realtime;
      obs_reset_edges = 0;
      obs_resetting = 1'b1;
    end

    if (!scan_active)
      drive_tx(cycle);
    ->cycle_done;
  end

  // Pass-through, PA and reset-time outputs, in a process of their own with the same sample point
  longint side_cycle;

  always @(posedge clk_root) begin
    #(quarter_ns);
    side_cycle = side_cycle + 1;
    if (!scan_active) begin
      update_pa(side_cycle, dac_out_data);
      if (side_cycle > 2) begin
        check_passthrough(side_cycle);
        check_reset_outputs(side_cycle);
      end
      drive_pt(side_cycle);
    end
  end

  // The checker's view after rst_n: tables_valid and bank cleared, macro contents kept
  function automatic void on_root_reset();
    cfg_valid = 1'b0;
    cfg_bank = 1'b0;
    next_pending = 1'b0;
  endfunction

  // axi_aclk: period, pulse width and silence during rst_n
  always @(posedge axi_aclk) begin
    longint n;
    n = longint'($realtime / period_ns);
    axi_edges++;
    axi_edge_cycle[int'(axi_edges % AXI_LOG)] = n;
    last_axi_cycle = n;
    if (last_axi_rise > 0.0 && $realtime - last_axi_rise < 2.0 * period_ns - 0.0015)
      fail($sformatf("axi_aclk period %.4f ns is shorter than two clk_root periods", $realtime - last_axi_rise));
    last_axi_rise = $realtime;
    if (scan_active)
      ;
    else if (root_rise == NEVER && n > root_fall + 1)
      fail($sformatf("axi_aclk pulses in cycle %0d during rst_n", n));
    if (!scan_active && root_rise != NEVER && n > root_rise) begin
      release_axi_edges++;
      if (release_axi_edges == 1) begin
        first_axi_after_release = n;
        if (n > root_rise + 4)
          fail($sformatf("axi_aclk restarts %0d clk_root cycles after rst_n rises", n - root_rise));
      end
      if (release_axi_edges < AXI_FIRST_EDGE && (s_awready || s_wready || s_arready || s_bvalid || s_rvalid))
        fail($sformatf("AXI ready or valid high before axi_aclk edge %0d after rst_n release", release_axi_edges));
    end
    if (!axi_busy && (s_bvalid || s_rvalid))
      fail("AXI response without a transaction");
  end

  // A fall before the first rise is the start value of a two-state gate simulation, not a pulse.
  always @(negedge axi_aclk) begin
    if (axi_edges > 0 && $realtime - last_axi_rise < period_ns / 2.0 - 0.0015)
      fail($sformatf("axi_aclk high pulse of %.4f ns", $realtime - last_axi_rise));
  end

  // Observation receiver: PA output of the latest decimation-phase cycle at least OBS_LATENCY_NS old. The loop delay
  // stays in ns at every speed grade, as for an analog loop, so the alignment offsets found differ between grades.
  always @(posedge clk_obs) begin
    longint index;
    longint source;
    if (obs_resetting)
      obs_reset_edges++;
    index = pushes % PUSH_SIZE;
    push_word[int'(index)] = obs_in_data;
    push_valid[int'(index)] = obs_in_valid;
    push_time[int'(index)] = $realtime;
    pushes++;
    #(obs_period_ns / 4.0);
    source = longint'($floor(($realtime - obs_period_ns / 4.0 - OBS_LATENCY_NS) / period_ns));
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      if (source - k > 0 && phase_log[slot(source - k)]) begin
        source = source - k;
        break;
      end
    if (source < 1)
      source = 1;
    obs_in_data = pa_log[slot(source)];
    obs_in_valid = obs_stream_on;
    push_source[int'(pushes % PUSH_SIZE)] = source;
    if (obs_resetting && obs_reset_edges >= 8) begin
      obs_rst_n = 1'b1;
      obs_resetting = 1'b0;
      obs_rise_time = $realtime;
    end
  end

  // Scan-mode checker, a quarter clk_scan period after every clk_scan edge. Every flop captures on clk_scan and
  // rst_n bypasses the synchronizers, so an edge with rst_n low resets the pipelines and the next edge is active.
  function automatic bit scan_reset_in(input longint first, input longint last);
    /*verilator unroll_disable*/
    for (longint s = first; s <= last; s++)
      if (scan_reset_log[s & 63])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_scan(input longint n);
    longint c;
    bit expected_valid;
    c = n - FORWARD_LATENCY;
    if (c >= 1) begin
      expected_valid = scan_reset_in(c + 1, n) ? 1'b0 : scan_tx_log[c & 63][32];
      if (dac_out_valid !== expected_valid || expected_valid && dac_out_data !== scan_tx_log[c & 63][31:0]) begin
        if (dac_mismatches < 10)
          fail($sformatf("scan mode: dac_out %b %08h after clk_scan edge %0d, expected %b %08h (tx_in of edge %0d)",
                         dac_out_valid, dac_out_data, n, expected_valid, scan_tx_log[c & 63][31:0], c + 1));
        dac_mismatches++;
      end
      scan_checked++;
      if (expected_valid)
        scan_valid_checked++;
    end
    c = n - PASS_LATENCY;
    if (c >= 1) begin
      expected_valid = scan_reset_in(c + 1, n) ? 1'b0 : scan_pt_log[c & 63][256];
      if (pt_out_valid !== expected_valid || expected_valid && pt_out_data !== scan_pt_log[c & 63][255:0])
        fail($sformatf("scan mode: pt_out_valid %b after clk_scan edge %0d, expected %b, or its data differs",
                       pt_out_valid, n, expected_valid));
    end
    if (last_axi_rise != scan_edge_time || axi_edges != scan_axi_edges + 1)
      fail($sformatf("scan mode: axi_aclk does not follow clk_scan at edge %0d (%0d edges)", n, axi_edges - scan_axi_edges));
    scan_axi_edges = axi_edges;
  endfunction

  function automatic void drive_scan(input longint n);
    logic [255:0] data;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      data[32 * k +: 32] = random32();
    tx_in_data = random32();
    tx_in_valid = random_range(0, 99) < scan_tx_percent;
    pt_in_data = data;
    pt_in_valid = random_range(0, 1) == 0;
    scan_tx_log[n & 63] = {tx_in_valid, tx_in_data};
    scan_pt_log[n & 63] = {pt_in_valid, data};
  endfunction

  always @(posedge clk_scan) begin
    if (scan_active && scan_mode) begin
      scan_edge_time = $realtime;
      scan_edges++;
      scan_reset_log[scan_edges & 63] = !rst_n;
      #(SCAN_PERIOD_NS / 4.0);
      if (scan_edges > 1)
        check_scan(scan_edges);
      else
        scan_axi_edges = axi_edges;
      drive_scan(scan_edges);
    end
  end

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(input longint n);
    while (cycle < n)
      @(cycle_done);
  endtask

  // Cycle of the latest clk_div4 edge: the first axi_aclk edge after rst_n release is one, then every other
  function automatic longint last_div4_edge();
    longint n;
    n = last_axi_cycle;
    if (root_rise == NEVER || first_axi_after_release == NEVER)
      return n;
    if (((n - first_axi_after_release) / 2) % 2 != 0)
      n -= 2;
    return n;
  endfunction

  `include "bench_axi.svh"
  `include "bench_flows.svh"
  `include "bench_engine.svh"

  // Run selection
  initial begin
    string name;
    errors = 0;
    seed = 1;
    period_ns = 0.0;
    obs_ppm = 0.0;
    obs_phase = 0.0;
    fit_rows_setting = 128;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("obs_ppm=%f", obs_ppm));
    void'($value$plusargs("obs_phase=%f", obs_phase));
    void'($value$plusargs("fit_rows=%d", fit_rows_setting));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      $display("BENCH FAIL: no clk_root period, +period_ns=<ns> is required");
      $error("no +period_ns");
      $finish;
    end
    quarter_ns = period_ns / 4.0;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    set_obs_ppm(obs_ppm);
    obs_next_ns = obs_phase * obs_period_ns + obs_period_ns / 2.0;

    $readmemh("tests/cases/tx_signal.hex", signal_memory);
    $readmemh("tests/cases/act_tables.hex", table_memory);
    $readmemh("tests/cases/act_stimulus.hex", vector_memory);
    $readmemh("tests/cases/act_expected.hex", expected_memory);
    $readmemh("tests/cases/pa_check.hex", pa_memory);
    $readmemh("tests/cases/fit_check.hex", fit_memory);
    vector_length = 0;
    while (vector_length < VECTOR_LIMIT && vector_memory[vector_length][35:32] != 4'hf)
      vector_length++;

    initialise();
    fork
      run_root_clock();
      run_obs_clock();
      watchdog();
    join_none
    if (test_name == "scan")
      fork
        run_scan_clock();
      join_none
    note($sformatf("test %s, seed %0d, clk_root %.6f ns, clk_obs %.6f ns (%0.1f ppm)", test_name, seed, period_ns,
                   obs_period_ns, obs_ppm));

    case (test_name)
      "workload": test_workload();
      "actuator": test_actuator();
      "regs": test_regs();
      "capture": test_capture();
      "rows": test_rows();
      "reset_root": test_reset_root();
      "reset_obs": test_reset_obs();
      "reset_engine": test_reset_engine();
      "reset_capture": test_reset_capture();
      "reset_all": test_reset_all();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    wait_cycles(40);
    note($sformatf("dac_out checked: %0d exact, %0d within %0d LSB, %0d unchecked, %0d against the vector file; pt_out: %0d",
                   checked_exact, checked_approx, APPROX_TOLERANCE, unchecked, vector_checked, pt_checked));
    if (dac_mismatches > 10)
      note($sformatf("%0d dac_out mismatches in all", dac_mismatches));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  task automatic watchdog();
    real limit_ns;
    case (test_name)
      "workload": limit_ns = 900000.0;
      "reset_engine": limit_ns = 900000.0;
      "rows": limit_ns = 900000.0;
      default: limit_ns = 500000.0;
    endcase
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running after %.0f ns", test_name, limit_ns));
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  endtask

  function automatic void initialise();
    rst_n = 1'b1;
    obs_rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_active = 1'b0;
    scan_edges = 0;
    scan_checked = 0;
    scan_valid_checked = 0;
    scan_axi_edges = 0;
    scan_in = 8'h0;
    tx_in_data = 32'h0;
    tx_in_valid = 1'b0;
    pt_in_data = '0;
    pt_in_valid = 1'b0;
    obs_in_data = '0;
    obs_in_valid = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    cycle = 0;
    side_cycle = 0;
    reset_reported = '0;
    for (int k = 0; k < 5; k++)
      pa_history[k] = '0;
    root_fall = 0;
    root_rise = NEVER;
    root_reset_at = -1;
    root_reset_length = 16;
    obs_reset_at = -1;
    obs_resetting = 1'b0;
    obs_reset_edges = 0;
    obs_fall_time = 0.0;
    obs_rise_time = 0.0;
    axi_edges = 0;
    last_axi_cycle = -1;
    last_axi_rise = 0.0;
    release_axi_edges = 0;
    first_axi_after_release = NEVER;
    axi_busy = 1'b0;
    axi_backpressure = 1'b0;
    last_accept_cycle = 0;
    last_accept_release_edge = 0;
    last_accept_latency = 2;
    last_present_cycle = 0;
    last_response_cycle = 0;
    pushes = 0;
    obs_stream_on = 1'b1;
    tx_mode = TX_IDLE;
    tx_valid_percent = 100;
    signal_position = 0;
    vector_position = 0;
    vector_finished = 1'b0;
    pt_valid_percent = 0;
    cfg_valid = 1'b0;
    cfg_bank = 1'b0;
    next_pending = 1'b0;
    next_valid = 1'b0;
    next_bank = 1'b0;
    swap_seen_cycle = -1;
    swaps_seen = 0;
    /*verilator unroll_disable*/
    for (int m = 0; m < TAPS; m++)
      for (int h = 0; h < 2; h++) begin
        shadow_state[m][h] = UNKNOWN;
        /*verilator unroll_disable*/
        for (int b = 0; b < BINS; b++)
          shadow[m][h][b] = '0;
      end
    vector_set = -1;
    checked_exact = 0;
    checked_approx = 0;
    unchecked = 0;
    vector_checked = 0;
    dac_mismatches = 0;
    pt_hold = '0;
    pt_hold_known = 1'b0;
    pt_checked = 0;
    nmse_on = 1'b0;
    nmse_error = 0.0;
    nmse_power = 0.0;
    tx_window_on = 1'b0;
    tx_window_outputs = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < LOG_SIZE; k++) begin
      dac_log[k] = '0;
      dac_valid_log[k] = 1'b0;
      tx_log[k] = '0;
      x_log[k] = '0;
      phase_log[k] = 1'b0;
      pa_log[k] = '0;
      vector_index_log[k] = -1;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++)
      pt_log[k] = '0;
    s_awready = 1'b0;
    s_wready = 1'b0;
    s_bvalid = 1'b0;
    s_bresp = '0;
    s_arready = 1'b0;
    s_rvalid = 1'b0;
    s_rdata = '0;
    s_rresp = '0;
    s_irq = 1'b0;
    s_awvalid = 1'b0;
    s_wvalid = 1'b0;
    s_arvalid = 1'b0;
    s_bready = 1'b1;
    s_rready = 1'b1;
  endfunction

endmodule
