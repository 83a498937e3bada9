// Four-state reset testbench: no unknown control outputs after the reset sequence
`timescale 1ns / 1fs

module xprop_tb;

  localparam real ROOT_HALF = 0.470588;
  localparam real OBS_HALF = 0.9411765;
  localparam int  RESET_CYCLES = 24;
  localparam int  RUN_CYCLES = 600;

  // The handshake outputs and irq are masked as soon as rst_n falls, so they are watched from
  // the fourth clk_root edge on. The other ports are watched once the divided domains have left
  // reset, about 10 axi_aclk edges (20 clk_root cycles) after release; 24 leaves a margin.
  localparam int  MASK_DELAY = 4;
  localparam int  SETTLE_CYCLES = 24;

  logic         clk_root = 1'b0;
  logic         clk_obs = 1'b0;
  logic         rst_n = 1'b0;
  logic         obs_rst_n = 1'b0;

  logic [31:0]  tx_in_data = '0;
  logic         tx_in_valid = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [47:0]  obs_in_data = '0;
  logic         obs_in_valid = 1'b0;

  logic         axi_awvalid = 1'b0;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hF;
  logic         axi_bready = 1'b1;
  logic         axi_arvalid = 1'b0;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rready = 1'b1;

  wire  [7:0]   scan_out;
  wire  [31:0]  dac_out_data;
  wire          dac_out_valid;
  wire  [255:0] pt_out_data;
  wire          pt_out_valid;
  wire          axi_aclk;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          irq;

  sardoal_dpd dut (
    .clk_root      (clk_root),
    .clk_scan      (1'b0),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .tx_in_data    (tx_in_data),
    .tx_in_valid   (tx_in_valid),
    .dac_out_data  (dac_out_data),
    .dac_out_valid (dac_out_valid),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .clk_obs       (clk_obs),
    .obs_rst_n     (obs_rst_n),
    .obs_in_data   (obs_in_data),
    .obs_in_valid  (obs_in_valid),
    .axi_aclk      (axi_aclk),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq)
  );

  always #(ROOT_HALF) clk_root = ~clk_root;
  always #(OBS_HALF) clk_obs = ~clk_obs;

  // Watched ports
  typedef enum int {
    P_AXI_ACLK,
    P_AWREADY,
    P_WREADY,
    P_BVALID,
    P_ARREADY,
    P_RVALID,
    P_IRQ,
    P_BRESP,
    P_RRESP,
    P_RDATA,
    P_DAC_VALID,
    P_DAC_DATA,
    P_PT_VALID,
    P_PT_DATA,
    P_SCAN_OUT,
    PORTS
  } port_t;

  string port_name [PORTS];
  int    samples [PORTS];
  int    unknowns [PORTS];
  real   first_unknown [PORTS];
  int    root_cycles = 0;
  bit    mask_watch = 1'b0;
  bit    full_watch = 1'b0;

  initial begin
    port_name[P_AXI_ACLK] = "axi_aclk";
    port_name[P_AWREADY] = "axi_awready";
    port_name[P_WREADY] = "axi_wready";
    port_name[P_BVALID] = "axi_bvalid";
    port_name[P_ARREADY] = "axi_arready";
    port_name[P_RVALID] = "axi_rvalid";
    port_name[P_IRQ] = "irq";
    port_name[P_BRESP] = "axi_bresp";
    port_name[P_RRESP] = "axi_rresp";
    port_name[P_RDATA] = "axi_rdata (rvalid)";
    port_name[P_DAC_VALID] = "dac_out_valid";
    port_name[P_DAC_DATA] = "dac_out_data (valid)";
    port_name[P_PT_VALID] = "pt_out_valid";
    port_name[P_PT_DATA] = "pt_out_data (valid)";
    port_name[P_SCAN_OUT] = "scan_out";
  end

  task automatic watch(input port_t port, input logic [255:0] value);
    samples[port]++;
    if ($isunknown(value)) begin
      if (unknowns[port] == 0)
        first_unknown[port] = $realtime;
      unknowns[port]++;
    end
  endtask

  // Sampled shortly after every clk_root edge, so both phases of axi_aclk are seen
  always @(clk_root) begin
    #0.1;
    if (mask_watch) begin
      watch(P_AWREADY, axi_awready);
      watch(P_WREADY, axi_wready);
      watch(P_BVALID, axi_bvalid);
      watch(P_ARREADY, axi_arready);
      watch(P_RVALID, axi_rvalid);
      watch(P_IRQ, irq);
    end
    if (full_watch) begin
      watch(P_AXI_ACLK, axi_aclk);
      watch(P_BRESP, axi_bresp);
      watch(P_RRESP, axi_rresp);
      if (axi_rvalid === 1'b1)
        watch(P_RDATA, axi_rdata);
      watch(P_DAC_VALID, dac_out_valid);
      if (dac_out_valid === 1'b1)
        watch(P_DAC_DATA, dac_out_data);
      watch(P_PT_VALID, pt_out_valid);
      if (pt_out_valid === 1'b1)
        watch(P_PT_DATA, pt_out_data);
      watch(P_SCAN_OUT, scan_out);
    end
  end

  always @(posedge clk_root)
    root_cycles++;

  // A handshake that never completes ends the run
  initial begin
    #(2.0 * ROOT_HALF * (RESET_CYCLES + SETTLE_CYCLES + 4 * RUN_CYCLES));
    $display("xprop FAIL: no progress after %0d clk_root cycles", root_cycles);
    $fatal(1, "timeout");
  end

  // Register access, one transaction at a time
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge axi_aclk) #0.1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do @(posedge axi_aclk); while (!(axi_awready && axi_wready));
    #0.1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1) @(posedge axi_aclk);
    @(posedge axi_aclk);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge axi_aclk) #0.1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(posedge axi_aclk); while (!axi_arready);
    #0.1;
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) @(posedge axi_aclk);
    data = axi_rdata;
    @(posedge axi_aclk);
  endtask

  // Samples on the data paths, so their outputs are seen while valid
  task automatic send_samples(input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk_root);
      tx_in_valid = 1'b1;
      tx_in_data = {16'(-index * 37), 16'(index * 211)};
      pt_in_valid = index[0];
      pt_in_data = {8{32'h9e37_79b9 * index}};
    end
    @(negedge clk_root);
    tx_in_valid = 1'b0;
    pt_in_valid = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    int failed;
    failed = 0;

    // Both resets from time zero, with clk_obs running throughout
    repeat (MASK_DELAY) @(posedge clk_root);
    mask_watch = 1'b1;
    repeat (RESET_CYCLES - MASK_DELAY) @(posedge clk_root);
    @(negedge clk_root);
    rst_n = 1'b1;
    obs_rst_n = 1'b1;
    $display("xprop: resets released at %0.3f ns", $realtime);
    repeat (SETTLE_CYCLES) @(posedge clk_root);
    full_watch = 1'b1;

    // Idle, then traffic on every port
    repeat (RUN_CYCLES / 4) @(posedge clk_root);
    for (int offset = 'h00; offset <= 'h2C; offset += 4) begin
      axi_read(16'(offset), data);
      $display("xprop: register %h reads %h", offset[15:0], data);
    end
    axi_write(16'h0014, 32'h7);
    axi_read(16'h0100, data);
    $display("xprop: unmapped address reads %h with response %b", data, axi_rresp);
    send_samples(32);
    repeat (RUN_CYCLES / 2) @(posedge clk_root);

    // Report
    $display("xprop: %0d clk_root cycles after release", root_cycles - RESET_CYCLES);
    for (int port = 0; port < PORTS; port++) begin
      if (unknowns[port] != 0) begin
        failed++;
        $display("%-22s samples %5d unknown %5d first at %0.3f ns  FAIL", port_name[port], samples[port],
                 unknowns[port], first_unknown[port]);
      end else if (samples[port] == 0) begin
        failed++;
        $display("%-22s samples %5d never sampled  FAIL", port_name[port], samples[port]);
      end else begin
        $display("%-22s samples %5d unknown %5d  ok", port_name[port], samples[port], unknowns[port]);
      end
    end
    if (failed == 0) begin
      $display("xprop PASS");
      $finish;
    end
    $display("xprop FAIL: %0d ports", failed);
    $fatal(1, "unknown outputs after reset");
  end

endmodule
