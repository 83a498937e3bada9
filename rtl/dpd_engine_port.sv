// Engine-side arbiter on the free clk_div4 clock, outside the engine reset. It keeps the swap
// request toggle, shares the table write port between refills and host writes, shares the
// R-factor macro between the engine and host coefficient reads, and answers host requests.

`timescale 1ns/1ps

module dpd_engine_port #(
  parameter int TAPS = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            engine_in_reset,

  input  logic            tbl_wen,
  input  logic [1:0]      tbl_tap,
  input  logic [5:0]      tbl_waddr,
  input  logic [63:0]     tbl_wdata,
  output logic            tables_writable,
  input  logic            refill_done,
  input  logic            r_ce,
  input  logic            r_we,
  input  logic [6:0]      r_addr,
  input  logic [63:0]     r_wdata,
  output logic [63:0]     r_rdata,
  input  logic            busy,
  input  logic            refill,

  output logic            swap_request,
  input  logic            swap_ack,

  input  logic            host_req,
  input  logic [1:0]      host_op,
  input  logic [8:0]      host_addr,
  input  logic [63:0]     host_wdata,
  output logic            host_ack,
  output logic            host_err,
  output logic [31:0]     host_rdata,
  output logic            swap_pending,

  output logic [TAPS-1:0] table_wen,
  output logic [5:0]      table_waddr,
  output logic [63:0]     table_wdata
);

  localparam logic [1:0] OP_TABLE_WRITE = 2'd0;
  localparam logic [1:0] OP_COEF_READ = 2'd1;
  localparam logic [1:0] OP_SWAP = 2'd2;
  localparam logic [6:0] COEF_BASE = 7'd96;

  assign tables_writable = swap_request == swap_ack;
  assign swap_pending = swap_request != swap_ack;

  // Host request decode
  logic       pending;
  logic       reading;
  logic       table_ok;
  logic       read_ok;
  logic       swap_ok;
  logic       host_write;
  logic       host_read;
  logic       host_swap;
  logic       host_reject;
  logic       read_part;
  logic       coef_valid;
  logic       refill_seen;
  logic       coef_ready;

  assign pending = (host_req != host_ack) && !reading;
  assign table_ok = !refill && tables_writable && (32'(host_addr[8:7]) < TAPS);
  assign read_ok = coef_ready && !engine_in_reset && !busy && !refill && (host_addr < 9'd28);
  assign swap_ok = !refill && tables_writable;

  always_comb begin
    host_write = 1'b0;
    host_read = 1'b0;
    host_swap = 1'b0;
    host_reject = 1'b0;
    if (pending) begin
      case (host_op)
        OP_TABLE_WRITE: begin
          host_write = table_ok;
          host_reject = !table_ok;
        end
        OP_COEF_READ: begin
          host_read = read_ok;
          host_reject = !read_ok;
        end
        OP_SWAP: begin
          host_swap = swap_ok;
          host_reject = !swap_ok;
        end
        default: begin
          host_reject = 1'b1;
        end
      endcase
    end
  end

  // Coefficients are readable once a refill has run to its end, so a read before the first fit or
  // after a refill cut short by the engine reset gets SLVERR instead of the macro's old contents.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      refill_seen <= 1'b0;
    end else begin
      refill_seen <= refill && !engine_in_reset;
      if (refill) begin
        coef_valid <= 1'b0;
      end else if (refill_seen) begin
        coef_valid <= 1'b1;
      end
    end
  end

  assign coef_ready = coef_valid || refill_seen;

  // Swap request toggle, cleared only by the clk_div4 domain reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_request <= 1'b0;
    end else if (refill_done || host_swap) begin
      swap_request <= ~swap_request;
    end
  end

  // Answers, one cycle after the decision or after the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
      host_err <= 1'b0;
      host_rdata <= 32'd0;
      reading <= 1'b0;
      read_part <= 1'b0;
    end else begin
      reading <= host_read;
      if (host_read) begin
        read_part <= host_addr[0];
      end
      if (host_write || host_swap || host_reject) begin
        host_ack <= ~host_ack;
        host_err <= host_reject;
        host_rdata <= 32'd0;
      end else if (reading) begin
        host_ack <= ~host_ack;
        host_err <= 1'b0;
        host_rdata <= read_part ? r_rdata[63:32] : r_rdata[31:0];
      end
    end
  end

  // Table write port, always into the idle half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_wen <= '0;
    end else if (tbl_wen) begin
      table_wen <= TAPS'(1) << tbl_tap;
    end else if (host_write) begin
      table_wen <= TAPS'(1) << host_addr[8:7];
    end else begin
      table_wen <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_wen) begin
      table_waddr <= {~swap_request, tbl_waddr[4:0]};
      table_wdata <= tbl_wdata;
    end else if (host_write) begin
      table_waddr <= {~swap_request, host_addr[6:2]};
      table_wdata <= host_wdata;
    end
  end

  // R-factor macro, the engine first; a host read is accepted only while the engine is idle
  logic       ram_ce;
  logic       ram_we;
  logic [6:0] ram_addr;

  assign ram_ce = r_ce || host_read;
  assign ram_we = r_ce && r_we;
  assign ram_addr = r_ce ? r_addr : COEF_BASE + 7'(host_addr[4:1]);

  dpd_rfactor_ram u_rfactor_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (r_wdata),
    .rdata (r_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tbl_wen && !tables_writable));
      assert (!(r_ce && host_read));
      assert (!(tbl_wen && tbl_waddr[5]));
      assert (!(host_write && host_addr[1:0] != 2'b00));
    end
  end

endmodule
