// dpd_regs with the reset of bvalid_reg left out, for the reset simulation's negative case
`timescale 1ns / 1ps

module dpd_regs #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        root_rst_n,
  input  logic        scan_mode,
  input  logic        div4_edge,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  output logic        engine_enable,
  output logic        auto_swap,
  output logic        engine_reset_bit,
  output logic        capture_reset_bit,
  output logic [9:0]  loop_delay,
  output logic [4:0]  align_offset,
  output logic [9:0]  row_count,
  output logic [9:0]  fit_rows,
  output logic [3:0]  forget_k,

  output logic        capture_start,
  output logic        rows_start,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic        capture_bad,
  input  logic        rows_busy,

  output logic        win_req,
  output logic        win_sel,
  output logic [8:0]  win_addr,
  input  logic        win_ack,
  input  logic        win_err,
  input  logic [31:0] win_rdata,

  output logic        host_req,
  output logic [1:0]  host_op,
  output logic [8:0]  host_addr,
  output logic [63:0] host_wdata,
  input  logic        host_ack,
  input  logic        host_err,
  input  logic [31:0] host_rdata,

  input  logic        engine_busy,
  input  logic        engine_refill,
  input  logic        swap_pending,
  input  logic [15:0] rows_taken,
  input  logic        fit_done,
  input  logic        tables_valid,
  input  logic        bank
);

  localparam logic [31:0] ID_VALUE = 32'h5344_5044;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] OP_TABLE_WRITE = 2'd0;
  localparam logic [1:0] OP_COEF_READ = 2'd1;
  localparam logic [1:0] OP_SWAP = 2'd2;

  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CONTROL = 4'h1;
  localparam logic [3:0] REG_COMMAND = 4'h2;
  localparam logic [3:0] REG_STATUS = 4'h3;
  localparam logic [3:0] REG_IRQ_STATUS = 4'h4;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'h5;
  localparam logic [3:0] REG_LOOP_DELAY = 4'h6;
  localparam logic [3:0] REG_ALIGN_OFFSET = 4'h7;
  localparam logic [3:0] REG_ROW_COUNT = 4'h8;
  localparam logic [3:0] REG_FIT_ROWS = 4'h9;
  localparam logic [3:0] REG_FORGET_K = 4'hA;
  localparam logic [3:0] REG_ROWS_TAKEN = 4'hB;

  typedef enum logic [3:0] {
    IDLE,
    WRITE_ADDRESS,
    READ_ADDRESS,
    WRITE_DECODE,
    READ_DECODE,
    HOST_WAIT,
    WINDOW_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        port_rst_n;
  logic        write_ready;
  logic        read_ready;
  logic        write_accept;
  logic        read_accept;
  logic [15:2] request_addr;
  logic        request_aligned;
  logic [31:0] request_data;
  logic        request_full_strobe;
  logic        request_write;

  logic        in_local;
  logic        in_ref_window;
  logic        in_obs_window;
  logic        in_table_window;
  logic        in_coef_window;
  logic [3:0]  local_index;
  logic [1:0]  table_tap;
  logic        table_tap_valid;
  logic        local_write;
  logic        capture_idle;
  logic        rows_allowed;
  logic        command_single;

  logic [31:0] gain_staged;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic        irq_line;
  logic        capture_done_last;
  logic        capture_bad_last;
  logic        fit_done_seen;
  logic        fit_event;

  logic        bvalid_reg;
  logic        rvalid_reg;
  logic [31:0] local_rdata;

  // Output mask
  // The handshake and irq registers hold their values while rst_n stops axi_aclk and are cleared
  // only at the first edge after the restart. Their outputs are therefore masked by a reset that
  // asserts with root_rst_n and releases after the second axi_aclk edge. The mask is a clk_div2
  // flop, so the output paths keep a whole axi_aclk period.
  dpd_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_in_n  (root_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_rst_n)
  );

  assign axi_awready = port_rst_n & write_ready;
  assign axi_wready = port_rst_n & write_ready;
  assign axi_arready = port_rst_n & read_ready;
  assign axi_bvalid = port_rst_n & bvalid_reg;
  assign axi_rvalid = port_rst_n & rvalid_reg;

  // Request acceptance
  assign write_accept = write_ready & axi_awvalid & axi_wvalid;
  assign read_accept = read_ready & axi_arvalid;

  always_ff @(posedge clk) begin
    if (write_accept) begin
      request_addr <= axi_awaddr[15:2];
      request_aligned <= (axi_awaddr[1:0] == 2'b00);
      request_data <= axi_wdata;
      request_full_strobe <= (axi_wstrb == 4'hF);
      request_write <= 1'b1;
    end else if (read_accept) begin
      request_addr <= axi_araddr[15:2];
      request_aligned <= (axi_araddr[1:0] == 2'b00);
      request_full_strobe <= 1'b1;
      request_write <= 1'b0;
    end
  end

  // Address decode
  // Unaligned addresses decode as unmapped, so they get SLVERR.
  assign in_local = request_aligned & (request_addr[15:6] == 10'd0) & (request_addr[5:2] <= REG_ROWS_TAKEN);
  assign in_ref_window = request_aligned & (request_addr[15:11] == 5'b00010);
  assign in_obs_window = request_aligned & (request_addr[15:11] == 5'b00011);
  assign in_table_window = request_aligned & (request_addr[15:10] == 6'b001000);
  assign in_coef_window = request_aligned & (request_addr[15:8] == 8'h30) & (request_addr[7:2] <= 6'd27);
  assign local_index = request_addr[5:2];
  assign table_tap = request_addr[9:8];
  assign table_tap_valid = (32'(table_tap) < TAPS);

  assign local_write = (state == WRITE_DECODE) & request_full_strobe & in_local;

  // Command checks
  assign capture_idle = ~capture_busy & ~rows_busy & ~capture_reset_bit;
  assign rows_allowed = capture_idle & capture_done & ~capture_bad;
  assign command_single = ($countones(request_data[2:0]) <= 1);

  // Transaction sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      rvalid_reg <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= 32'd0;
      win_req <= 1'b0;
      host_req <= 1'b0;
      capture_start <= 1'b0;
      rows_start <= 1'b0;
    end else begin
      win_req <= 1'b0;
      capture_start <= 1'b0;
      rows_start <= 1'b0;

      case (state)
        IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            state <= WRITE_ADDRESS;
            write_ready <= 1'b1;
          end else if (axi_arvalid) begin
            state <= READ_ADDRESS;
            read_ready <= 1'b1;
          end
        end

        WRITE_ADDRESS: begin
          write_ready <= 1'b0;
          if (write_accept) begin
            state <= WRITE_DECODE;
          end else begin
            state <= IDLE;
          end
        end

        READ_ADDRESS: begin
          read_ready <= 1'b0;
          if (read_accept) begin
            state <= READ_DECODE;
          end else begin
            state <= IDLE;
          end
        end

        WRITE_DECODE: begin
          state <= WRITE_RESPONSE;
          bvalid_reg <= 1'b1;
          axi_bresp <= RESP_SLVERR;
          if (request_full_strobe && in_local) begin
            case (local_index)
              REG_CONTROL,
              REG_IRQ_STATUS,
              REG_IRQ_ENABLE,
              REG_LOOP_DELAY,
              REG_ALIGN_OFFSET,
              REG_ROW_COUNT,
              REG_FIT_ROWS,
              REG_FORGET_K: begin
                axi_bresp <= RESP_OKAY;
              end
              REG_COMMAND: begin
                if (!command_single) begin
                  axi_bresp <= RESP_SLVERR;
                end else if (request_data[0]) begin
                  if (capture_idle) begin
                    capture_start <= 1'b1;
                    axi_bresp <= RESP_OKAY;
                  end
                end else if (request_data[1]) begin
                  if (rows_allowed) begin
                    rows_start <= 1'b1;
                    axi_bresp <= RESP_OKAY;
                  end
                end else if (request_data[2]) begin
                  state <= HOST_WAIT;
                  bvalid_reg <= 1'b0;
                  host_req <= ~host_req;
                end else begin
                  axi_bresp <= RESP_OKAY;
                end
              end
              default: begin
                axi_bresp <= RESP_SLVERR;
              end
            endcase
          end else if (request_full_strobe && in_table_window && table_tap_valid) begin
            if (!request_addr[2]) begin
              axi_bresp <= RESP_OKAY;
            end else begin
              state <= HOST_WAIT;
              bvalid_reg <= 1'b0;
              host_req <= ~host_req;
            end
          end
        end

        READ_DECODE: begin
          state <= READ_RESPONSE;
          rvalid_reg <= 1'b1;
          axi_rresp <= RESP_SLVERR;
          axi_rdata <= 32'd0;
          if (in_local) begin
            axi_rresp <= RESP_OKAY;
            axi_rdata <= local_rdata;
          end else if (in_ref_window || in_obs_window) begin
            if (capture_idle) begin
              state <= WINDOW_WAIT;
              rvalid_reg <= 1'b0;
              win_req <= 1'b1;
            end
          end else if (in_coef_window) begin
            if (!engine_reset_bit) begin
              state <= HOST_WAIT;
              rvalid_reg <= 1'b0;
              host_req <= ~host_req;
            end
          end
        end

        WINDOW_WAIT: begin
          if (win_ack) begin
            state <= READ_RESPONSE;
            rvalid_reg <= 1'b1;
            axi_rresp <= win_err ? RESP_SLVERR : RESP_OKAY;
            axi_rdata <= win_err ? 32'd0 : win_rdata;
          end
        end

        HOST_WAIT: begin
          if (div4_edge && host_ack == host_req) begin
            if (request_write) begin
              state <= WRITE_RESPONSE;
              bvalid_reg <= 1'b1;
              axi_bresp <= host_err ? RESP_SLVERR : RESP_OKAY;
            end else begin
              state <= READ_RESPONSE;
              rvalid_reg <= 1'b1;
              axi_rresp <= host_err ? RESP_SLVERR : RESP_OKAY;
              axi_rdata <= host_err ? 32'd0 : host_rdata;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            state <= IDLE;
            bvalid_reg <= 1'b0;
          end
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            state <= IDLE;
            rvalid_reg <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Window and host request fields
  always_ff @(posedge clk) begin
    if (state == READ_DECODE) begin
      win_sel <= in_obs_window;
      win_addr <= request_addr[10:2];
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE_DECODE || state == READ_DECODE) begin
      if (!request_write) begin
        host_op <= OP_COEF_READ;
        host_addr <= {4'd0, request_addr[6:2]};
      end else if (in_table_window) begin
        host_op <= OP_TABLE_WRITE;
        host_addr <= {request_addr[9:3], 2'b00};
      end else begin
        host_op <= OP_SWAP;
        host_addr <= 9'd0;
      end
      host_wdata <= {request_data, gain_staged};
    end
  end

  // Staged gain word of the table window
  always_ff @(posedge clk) begin
    if (state == WRITE_DECODE && request_full_strobe && in_table_window && table_tap_valid && !request_addr[2]) begin
      gain_staged <= request_data;
    end
  end

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_enable <= 1'b0;
      auto_swap <= 1'b0;
      engine_reset_bit <= 1'b0;
      capture_reset_bit <= 1'b0;
      irq_enable <= 3'd0;
      loop_delay <= 10'd8;
      align_offset <= 5'd8;
      row_count <= 10'd256;
      fit_rows <= 10'd128;
      forget_k <= 4'd8;
    end else if (local_write) begin
      case (local_index)
        REG_CONTROL: begin
          engine_enable <= request_data[0];
          auto_swap <= request_data[1];
          engine_reset_bit <= request_data[2];
          capture_reset_bit <= request_data[3];
        end
        REG_IRQ_ENABLE: irq_enable <= request_data[2:0];
        REG_LOOP_DELAY: loop_delay <= request_data[9:0];
        REG_ALIGN_OFFSET: align_offset <= request_data[4:0];
        REG_ROW_COUNT: row_count <= request_data[9:0];
        REG_FIT_ROWS: fit_rows <= request_data[9:0];
        REG_FORGET_K: forget_k <= request_data[3:0];
        default: begin
        end
      endcase
    end
  end

  // Interrupt sources
  // A reset engine clears its fit toggle, so the toggle is followed without an event while
  // CONTROL.engine_reset is set.
  assign fit_event = div4_edge & (fit_done != fit_done_seen) & ~engine_reset_bit;
  assign irq_set = {fit_event, capture_bad & ~capture_bad_last, capture_done & ~capture_done_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_done_last <= 1'b0;
      capture_bad_last <= 1'b0;
      fit_done_seen <= 1'b0;
      irq_status <= 3'd0;
    end else begin
      capture_done_last <= capture_done;
      capture_bad_last <= capture_bad;
      if (div4_edge) begin
        fit_done_seen <= fit_done;
      end
      if (local_write && local_index == REG_IRQ_STATUS) begin
        irq_status <= (irq_status & ~request_data[2:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_line <= 1'b0;
    end else begin
      irq_line <= |(irq_status & irq_enable);
    end
  end

  assign irq = port_rst_n & irq_line;

  // Local read data
  always_comb begin
    local_rdata = 32'd0;
    case (local_index)
      REG_ID: local_rdata = ID_VALUE;
      REG_CONTROL: local_rdata = {28'd0, capture_reset_bit, engine_reset_bit, auto_swap, engine_enable};
      // STATUS.capture_done reports an ended capture, good or bad
      REG_STATUS: local_rdata = {23'd0, bank, tables_valid, swap_pending, engine_refill, engine_busy,
                                 rows_busy, capture_bad, capture_done | capture_bad, capture_busy};
      REG_IRQ_STATUS: local_rdata = {29'd0, irq_status};
      REG_IRQ_ENABLE: local_rdata = {29'd0, irq_enable};
      REG_LOOP_DELAY: local_rdata = {22'd0, loop_delay};
      REG_ALIGN_OFFSET: local_rdata = {27'd0, align_offset};
      REG_ROW_COUNT: local_rdata = {22'd0, row_count};
      REG_FIT_ROWS: local_rdata = {22'd0, fit_rows};
      REG_FORGET_K: local_rdata = {28'd0, forget_k};
      REG_ROWS_TAKEN: local_rdata = {16'd0, rows_taken};
      default: local_rdata = 32'd0;
    endcase
  end

endmodule
