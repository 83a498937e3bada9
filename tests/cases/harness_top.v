// Model QA harness: one Sardoal-DPD with a register on one port of each class around it. The
// AXI bridge registers run on the block's own axi_aclk, and every input is driven through
// BUFx4_ASAP7_75t_R, the driver that the block's sign-off assumes.
module harness_top (
  input        clk_root,
  input        clk_obs,
  input        clk_scan,
  input        rst_n,
  input        obs_rst_n,
  input        scan_mode,
  input        scan_en,
  input  [7:0] scan_in,
  input        launch_data
);

  wire        axi_aclk;
  wire        bridge_q;
  wire        west_q;
  wire        north_q;

  // AXI inputs: every single-bit input and both end bits of each field
  wire        awvalid, wvalid, bready, arvalid, rready;
  wire [15:0] awaddr, araddr;
  wire [31:0] wdata;
  wire [3:0]  wstrb;

  // AXI outputs and irq, likewise
  wire        awready, wready, bvalid, arready, rvalid, irq;
  wire [1:0]  bresp, rresp;
  wire [31:0] rdata;

  // West, east and north
  wire [31:0]  tx_in_data, dac_out_data;
  wire [255:0] pt_in_data, pt_out_data;
  wire [47:0]  obs_in_data;

  sardoal_dpd u_dpd (
    .clk_root(clk_root), .clk_scan(clk_scan), .rst_n(rst_n), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(),
    .tx_in_data(tx_in_data), .tx_in_valid(), .dac_out_data(dac_out_data), .dac_out_valid(),
    .pt_in_data(pt_in_data), .pt_in_valid(), .pt_out_data(pt_out_data), .pt_out_valid(),
    .clk_obs(clk_obs), .obs_rst_n(obs_rst_n), .obs_in_data(obs_in_data), .obs_in_valid(),
    .axi_aclk(axi_aclk),
    .axi_awvalid(awvalid), .axi_awready(awready), .axi_awaddr(awaddr),
    .axi_wvalid(wvalid), .axi_wready(wready), .axi_wdata(wdata), .axi_wstrb(wstrb),
    .axi_bvalid(bvalid), .axi_bready(bready), .axi_bresp(bresp),
    .axi_arvalid(arvalid), .axi_arready(arready), .axi_araddr(araddr),
    .axi_rvalid(rvalid), .axi_rready(rready), .axi_rdata(rdata), .axi_rresp(rresp),
    .irq(irq)
  );

  // Bridge, launching side
  DFFHQNx1_ASAP7_75t_R u_bridge_launch (.CLK(axi_aclk), .D(launch_data), .QN(bridge_q));
  BUFx4_ASAP7_75t_R u_drive_awvalid (.A(bridge_q), .Y(awvalid));
  BUFx4_ASAP7_75t_R u_drive_awaddr_0 (.A(bridge_q), .Y(awaddr[0]));
  BUFx4_ASAP7_75t_R u_drive_awaddr_15 (.A(bridge_q), .Y(awaddr[15]));
  BUFx4_ASAP7_75t_R u_drive_wvalid (.A(bridge_q), .Y(wvalid));
  BUFx4_ASAP7_75t_R u_drive_wdata_0 (.A(bridge_q), .Y(wdata[0]));
  BUFx4_ASAP7_75t_R u_drive_wdata_31 (.A(bridge_q), .Y(wdata[31]));
  BUFx4_ASAP7_75t_R u_drive_wstrb_0 (.A(bridge_q), .Y(wstrb[0]));
  BUFx4_ASAP7_75t_R u_drive_wstrb_3 (.A(bridge_q), .Y(wstrb[3]));
  BUFx4_ASAP7_75t_R u_drive_bready (.A(bridge_q), .Y(bready));
  BUFx4_ASAP7_75t_R u_drive_arvalid (.A(bridge_q), .Y(arvalid));
  BUFx4_ASAP7_75t_R u_drive_araddr_0 (.A(bridge_q), .Y(araddr[0]));
  BUFx4_ASAP7_75t_R u_drive_araddr_15 (.A(bridge_q), .Y(araddr[15]));
  BUFx4_ASAP7_75t_R u_drive_rready (.A(bridge_q), .Y(rready));

  // Bridge, capturing side
  DFFHQNx1_ASAP7_75t_R u_capture_awready (.CLK(axi_aclk), .D(awready), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_wready (.CLK(axi_aclk), .D(wready), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_bvalid (.CLK(axi_aclk), .D(bvalid), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_bresp_1 (.CLK(axi_aclk), .D(bresp[1]), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_arready (.CLK(axi_aclk), .D(arready), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_rvalid (.CLK(axi_aclk), .D(rvalid), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_rdata_0 (.CLK(axi_aclk), .D(rdata[0]), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_rdata_31 (.CLK(axi_aclk), .D(rdata[31]), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_rresp_1 (.CLK(axi_aclk), .D(rresp[1]), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_irq (.CLK(axi_aclk), .D(irq), .QN());

  // Sample source, west edge
  DFFHQNx1_ASAP7_75t_R u_west_launch (.CLK(clk_root), .D(launch_data), .QN(west_q));
  BUFx4_ASAP7_75t_R u_drive_tx_in (.A(west_q), .Y(tx_in_data[0]));
  BUFx4_ASAP7_75t_R u_drive_pt_in (.A(west_q), .Y(pt_in_data[0]));

  // DAC and decoder, east edge
  DFFHQNx1_ASAP7_75t_R u_capture_dac_out (.CLK(clk_root), .D(dac_out_data[0]), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_pt_out (.CLK(clk_root), .D(pt_out_data[0]), .QN());

  // Observation receiver, north edge
  DFFHQNx1_ASAP7_75t_R u_north_launch (.CLK(clk_obs), .D(launch_data), .QN(north_q));
  BUFx4_ASAP7_75t_R u_drive_obs_in (.A(north_q), .Y(obs_in_data[8]));

endmodule
