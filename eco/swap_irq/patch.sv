// Gate-level difference of release 1.1 (IRQ_STATUS and IRQ_ENABLE bit 3, swap_done), written against
// the routed database of release 1.0. make swap-patch maps it to the kit's cells; the ECO stage
// (flow/eco/swap_irq_eco.tcl) places its cells and joins its ports to the nets that
// eco/swap_irq/connections.txt names. Register outputs of release 1.0 come in as the QN nets of their
// scan flops, so each is inverted here. The three new registers keep the names of the resynthesized
// RTL (connections.txt), so that the equivalence check pairs them.
//
// In rtl/dpd_regs.sv terms:
//   swap_event      = bank != bank_seen
//   irq_status[3]  <= rst_n ? (irq_status[3] & ~(write of IRQ_STATUS & request_data[3])) | swap_event : 0
//   irq_enable[3]  <= rst_n ? (write of IRQ_ENABLE ? request_data[3] : irq_enable[3]) : 0
//   bank_seen      <= rst_n ? bank : 0
//   irq_line       <= release 1.0's next state | rst_n & irq_status[3] & irq_enable[3]
//   axi_rdata[3]   <= release 1.0's next state | rst_n & (READ_DECODE and a local read of IRQ_STATUS or
//                      IRQ_ENABLE) & bit 3 of that register
// Release 1.0's next state of irq_line and axi_rdata[3] is 0 wherever the added term can be 1, so an
// OR gate ahead of each D pin is the whole change to them.
`timescale 1ns / 1ps

module swap_irq_patch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_qn,
  input  logic [3:0]  state_qn,
  input  logic [15:2] addr_qn,
  input  logic        aligned_qn,
  input  logic        full_strobe_qn,
  input  logic        data3_qn,
  input  logic        irq_line_next,
  input  logic        rdata3_next,
  output logic        irq_line_d,
  output logic        rdata3_d
);

  localparam logic [3:0] WRITE_DECODE = 4'd3;
  localparam logic [3:0] READ_DECODE = 4'd4;

  logic        irq_status3;
  logic        irq_enable3;
  logic        bank_seen;
  logic [3:0]  state;
  logic [15:2] addr;
  logic        in_irq_pair;
  logic        write_decode;
  logic        write_status;
  logic        write_enable;
  logic        read_pair;
  logic        swap_event;

  assign state = ~state_qn;
  assign addr = ~addr_qn;

  // A local access to IRQ_STATUS (index 4) or IRQ_ENABLE (index 5); addr[2] tells them apart.
  assign in_irq_pair = ~aligned_qn & (addr[15:6] == 10'd0) & (addr[5:3] == 3'b010);
  assign write_decode = (state == WRITE_DECODE) & ~full_strobe_qn & in_irq_pair;
  assign write_status = write_decode & ~addr[2];
  assign write_enable = write_decode & addr[2];
  assign read_pair = (state == READ_DECODE) & in_irq_pair;
  assign swap_event = ~bank_qn ^ bank_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status3 <= 1'b0;
      irq_enable3 <= 1'b0;
      bank_seen <= 1'b0;
    end else begin
      irq_status3 <= (irq_status3 & ~(write_status & ~data3_qn)) | swap_event;
      if (write_enable) begin
        irq_enable3 <= ~data3_qn;
      end
      bank_seen <= ~bank_qn;
    end
  end

  assign irq_line_d = irq_line_next | (rst_n & irq_status3 & irq_enable3);
  assign rdata3_d = rdata3_next | (rst_n & read_pair & (addr[2] ? irq_enable3 : irq_status3));

endmodule
