// Scan shift testbench on the gate-level netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD = 10.0;
  localparam int RUN_BITS = 32;
  localparam int SNAPSHOTS = 32;

  `include "scan_chains.svh"

  // Every chain sees a full pattern longer than itself come out at scan_out
  localparam int SHIFTS = 2 * LONGEST_CHAIN + 2 * RUN_BITS + SNAPSHOTS;

  logic        clk_scan = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         axi_aclk;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         irq;
  wire  [31:0] dac_out_data;
  wire         dac_out_valid;
  wire  [255:0] pt_out_data;
  wire         pt_out_valid;

  // Shift mode with the functional clocks held low and both resets released
  sardoal_dpd dut (
    .clk_root      (1'b0),
    .clk_scan      (clk_scan),
    .rst_n         (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tx_in_data    (32'd0),
    .tx_in_valid   (1'b0),
    .dac_out_data  (dac_out_data),
    .dac_out_valid (dac_out_valid),
    .pt_in_data    (256'd0),
    .pt_in_valid   (1'b0),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .clk_obs       (1'b0),
    .obs_rst_n     (1'b1),
    .obs_in_data   (48'd0),
    .obs_in_valid  (1'b0),
    .axi_aclk      (axi_aclk),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (16'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (16'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq)
  );

  // Stimulus per chain
  logic stimulus [CHAINS][SHIFTS];
  int   shifts = 0;
  int   out_checked [CHAINS];
  int   out_errors [CHAINS];
  int   out_unknown [CHAINS];
  int   flop_errors [CHAINS];

  // 0011 runs at the start and again at the middle, a 32-bit xorshift sequence elsewhere
  task automatic fill_stimulus();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5679 + 32'h9e37_79b9 * chain;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (shift < RUN_BITS || (shift >= SHIFTS / 2 && shift < SHIFTS / 2 + RUN_BITS))
          stimulus[chain][shift] = shift[1];
        else
          stimulus[chain][shift] = state[0];
      end
    end
  endtask

  // After `shifts` edges the register at position p holds the bit shifted in p + 1 edges ago,
  // inverted once per register it passed, so its QN is that bit inverted when p is even.
  task automatic check_flop(input int chain, input int position, input logic qn, input string name);
    logic expected;
    expected = stimulus[chain][shifts - 1 - position] ^ !position[0];
    if (qn !== expected) begin
      if (flop_errors[chain] < 4)
        $display("chain %0d position %0d (%s): QN %b after %0d shifts, expected %b",
                 chain, position, name, qn, shifts, expected);
      flop_errors[chain]++;
    end
  endtask

  // scan_out is QN of the last register, so a bit returns after as many edges as the chain has
  // registers, inverted once by each of them.
  task automatic check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      logic expected;
      length = chain_length(chain);
      if (shifts < length)
        continue;
      expected = stimulus[chain][shifts - length] ^ length[0];
      out_checked[chain]++;
      if ($isunknown(scan_out[chain])) begin
        if (out_unknown[chain] < 4)
          $display("chain %0d: scan_out unknown after %0d shifts", chain, shifts);
        out_unknown[chain]++;
      end else if (scan_out[chain] !== expected) begin
        if (out_errors[chain] < 4)
          $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], shifts,
                   expected);
        out_errors[chain]++;
      end
    end
  endtask

  initial begin
    int failed;
    failed = 0;
    fill_stimulus();
    $display("scan shift: %0d chains, %0d shifts at %0.1f ns", CHAINS, SHIFTS, SCAN_PERIOD);

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][shift];
      #(SCAN_PERIOD / 2) clk_scan = 1'b1;
      #(SCAN_PERIOD / 2) clk_scan = 1'b0;
      shifts = shift + 1;
      check_outputs();
      if (shifts > SHIFTS - SNAPSHOTS)
        check_flops();
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic bad;
      bad = out_errors[chain] != 0 || out_unknown[chain] != 0 || flop_errors[chain] != 0 ||
            out_checked[chain] <= chain_length(chain);
      failed += bad;
      $display("chain %0d %-8s length %4d %-8s scan_out bits %4d errors %0d unknown %0d register errors %0d %s",
               chain, chain_domain(chain), chain_length(chain), chain_length(chain) % 2 ? "inverted" : "true",
               out_checked[chain], out_errors[chain], out_unknown[chain], flop_errors[chain], bad ? "FAIL" : "ok");
    end
    if (failed == 0) begin
      $display("scan shift PASS");
      $finish;
    end
    $display("scan shift FAIL: %0d of %0d chains", failed, CHAINS);
    $fatal(1, "scan shift mismatch");
  end

endmodule
