// Refill sequencer of the coefficient engine: back-substitution, coefficient store and table
// evaluation. One 65-bit adder serves a radix-4 Booth multiplier and a restoring divider, so
// every product takes one cycle per multiplier digit and every quotient one cycle per bit.

`timescale 1ns/1ps

module dpd_engine_solver #(
  parameter int TAPS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               tables_writable,

  output logic               mem_ce,
  output logic               mem_we,
  output logic [6:0]         mem_addr,
  output logic [63:0]        mem_wdata,
  input  logic [63:0]        mem_rdata,

  output logic [3:0]         diag_index,
  input  logic signed [31:0] diagonal,

  output logic               tbl_wen,
  output logic [1:0]         tbl_tap,
  output logic [5:0]         tbl_waddr,
  output logic [63:0]        tbl_wdata,
  output logic               done
);

  localparam logic [6:0] COEF_BASE = 7'd96;
  localparam logic [6:0] Z_BASE = 7'd110;

  typedef enum logic [4:0] {
    IDLE,
    SUB_START,
    SUB_LOAD,
    SUB_LOOP,
    SUB_READ_R,
    SUB_READ_C,
    SUB_SETUP,
    SUB_MUL,
    DIV_PREP,
    DIV_STEP,
    DIV_SIGN,
    SUB_WRITE,
    TBL_WAIT,
    TBL_START,
    TBL_READ,
    TBL_LATCH,
    TBL_MUL,
    TBL_POINT,
    TBL_EMIT,
    FINISH
  } state_t;

  state_t state;

  logic [3:0]  k;
  logic [3:0]  j;
  logic        part;
  logic        term;
  logic [1:0]  tap;
  logic [5:0]  bin;
  logic [2:0]  order;
  logic [4:0]  steps;

  logic signed [63:0] acc;
  logic signed [63:0] multiplicand;
  logic [32:0]        booth;
  logic               negate;
  logic [31:0]        quotient;
  logic               negative;
  logic signed [31:0] a_re_hold;
  logic signed [37:0] point [2];
  logic signed [37:0] previous [2];

  // Element layout of the taps
  function automatic logic [3:0] tap_base(input logic [1:0] m);
    if (TAPS == 3) begin
      tap_base = 4'(5 * m);
    end else begin
      tap_base = (m < 2'd3) ? 4'(4 * m) : 4'd11;
    end
  endfunction

  function automatic logic [2:0] tap_orders(input logic [1:0] m);
    if (TAPS == 3) begin
      tap_orders = (m == 2'd2) ? 3'd4 : 3'd5;
    end else begin
      tap_orders = (m < 2'd2) ? 3'd4 : 3'd3;
    end
  endfunction

  // Address of the off-diagonal entry (k, j)
  function automatic logic [6:0] r_address(input logic [3:0] row, input logic [3:0] column);
    logic [6:0] base;
    case (row)
      4'd0: base = 7'd0;
      4'd1: base = 7'd13;
      4'd2: base = 7'd25;
      4'd3: base = 7'd36;
      4'd4: base = 7'd46;
      4'd5: base = 7'd55;
      4'd6: base = 7'd63;
      4'd7: base = 7'd70;
      4'd8: base = 7'd76;
      4'd9: base = 7'd81;
      4'd10: base = 7'd85;
      4'd11: base = 7'd88;
      default: base = 7'd90;
    endcase
    r_address = base + 7'(column) - 7'(row) - 7'd1;
  endfunction

  // Shifted Legendre polynomials at q = b^2 / 1024, scaled by 2^16
  function automatic logic signed [17:0] legendre(input logic [2:0] d, input logic [5:0] b);
    case ({d, b})
      {3'd1, 6'd0}: legendre = -18'sd65536;
      {3'd1, 6'd1}: legendre = -18'sd65408;
      {3'd1, 6'd2}: legendre = -18'sd65024;
      {3'd1, 6'd3}: legendre = -18'sd64384;
      {3'd1, 6'd4}: legendre = -18'sd63488;
      {3'd1, 6'd5}: legendre = -18'sd62336;
      {3'd1, 6'd6}: legendre = -18'sd60928;
      {3'd1, 6'd7}: legendre = -18'sd59264;
      {3'd1, 6'd8}: legendre = -18'sd57344;
      {3'd1, 6'd9}: legendre = -18'sd55168;
      {3'd1, 6'd10}: legendre = -18'sd52736;
      {3'd1, 6'd11}: legendre = -18'sd50048;
      {3'd1, 6'd12}: legendre = -18'sd47104;
      {3'd1, 6'd13}: legendre = -18'sd43904;
      {3'd1, 6'd14}: legendre = -18'sd40448;
      {3'd1, 6'd15}: legendre = -18'sd36736;
      {3'd1, 6'd16}: legendre = -18'sd32768;
      {3'd1, 6'd17}: legendre = -18'sd28544;
      {3'd1, 6'd18}: legendre = -18'sd24064;
      {3'd1, 6'd19}: legendre = -18'sd19328;
      {3'd1, 6'd20}: legendre = -18'sd14336;
      {3'd1, 6'd21}: legendre = -18'sd9088;
      {3'd1, 6'd22}: legendre = -18'sd3584;
      {3'd1, 6'd23}: legendre = 18'sd2176;
      {3'd1, 6'd24}: legendre = 18'sd8192;
      {3'd1, 6'd25}: legendre = 18'sd14464;
      {3'd1, 6'd26}: legendre = 18'sd20992;
      {3'd1, 6'd27}: legendre = 18'sd27776;
      {3'd1, 6'd28}: legendre = 18'sd34816;
      {3'd1, 6'd29}: legendre = 18'sd42112;
      {3'd1, 6'd30}: legendre = 18'sd49664;
      {3'd1, 6'd31}: legendre = 18'sd57472;
      {3'd1, 6'd32}: legendre = 18'sd65536;
      {3'd2, 6'd0}: legendre = 18'sd65536;
      {3'd2, 6'd1}: legendre = 18'sd65152;
      {3'd2, 6'd2}: legendre = 18'sd64006;
      {3'd2, 6'd3}: legendre = 18'sd62110;
      {3'd2, 6'd4}: legendre = 18'sd59488;
      {3'd2, 6'd5}: legendre = 18'sd56170;
      {3'd2, 6'd6}: legendre = 18'sd52198;
      {3'd2, 6'd7}: legendre = 18'sd47620;
      {3'd2, 6'd8}: legendre = 18'sd42496;
      {3'd2, 6'd9}: legendre = 18'sd36892;
      {3'd2, 6'd10}: legendre = 18'sd30886;
      {3'd2, 6'd11}: legendre = 18'sd24562;
      {3'd2, 6'd12}: legendre = 18'sd18016;
      {3'd2, 6'd13}: legendre = 18'sd11350;
      {3'd2, 6'd14}: legendre = 18'sd4678;
      {3'd2, 6'd15}: legendre = -18'sd1880;
      {3'd2, 6'd16}: legendre = -18'sd8192;
      {3'd2, 6'd17}: legendre = -18'sd14120;
      {3'd2, 6'd18}: legendre = -18'sd19514;
      {3'd2, 6'd19}: legendre = -18'sd24218;
      {3'd2, 6'd20}: legendre = -18'sd28064;
      {3'd2, 6'd21}: legendre = -18'sd30878;
      {3'd2, 6'd22}: legendre = -18'sd32474;
      {3'd2, 6'd23}: legendre = -18'sd32660;
      {3'd2, 6'd24}: legendre = -18'sd31232;
      {3'd2, 6'd25}: legendre = -18'sd27980;
      {3'd2, 6'd26}: legendre = -18'sd22682;
      {3'd2, 6'd27}: legendre = -18'sd15110;
      {3'd2, 6'd28}: legendre = -18'sd5024;
      {3'd2, 6'd29}: legendre = 18'sd7822;
      {3'd2, 6'd30}: legendre = 18'sd23686;
      {3'd2, 6'd31}: legendre = 18'sd42832;
      {3'd2, 6'd32}: legendre = 18'sd65536;
      {3'd3, 6'd0}: legendre = -18'sd65536;
      {3'd3, 6'd1}: legendre = -18'sd64770;
      {3'd3, 6'd2}: legendre = -18'sd62494;
      {3'd3, 6'd3}: legendre = -18'sd58775;
      {3'd3, 6'd4}: legendre = -18'sd53723;
      {3'd3, 6'd5}: legendre = -18'sd47489;
      {3'd3, 6'd6}: legendre = -18'sd40261;
      {3'd3, 6'd7}: legendre = -18'sd32262;
      {3'd3, 6'd8}: legendre = -18'sd23744;
      {3'd3, 6'd9}: legendre = -18'sd14981;
      {3'd3, 6'd10}: legendre = -18'sd6265;
      {3'd3, 6'd11}: legendre = 18'sd2103;
      {3'd3, 6'd12}: legendre = 18'sd9821;
      {3'd3, 6'd13}: legendre = 18'sd16596;
      {3'd3, 6'd14}: legendre = 18'sd22153;
      {3'd3, 6'd15}: legendre = 18'sd26247;
      {3'd3, 6'd16}: legendre = 18'sd28672;
      {3'd3, 6'd17}: legendre = 18'sd29279;
      {3'd3, 6'd18}: legendre = 18'sd27985;
      {3'd3, 6'd19}: legendre = 18'sd24789;
      {3'd3, 6'd20}: legendre = 18'sd19789;
      {3'd3, 6'd21}: legendre = 18'sd13195;
      {3'd3, 6'd22}: legendre = 18'sd5349;
      {3'd3, 6'd23}: legendre = -18'sd3258;
      {3'd3, 6'd24}: legendre = -18'sd11968;
      {3'd3, 6'd25}: legendre = -18'sd19935;
      {3'd3, 6'd26}: legendre = -18'sd26104;
      {3'd3, 6'd27}: legendre = -18'sd29190;
      {3'd3, 6'd28}: legendre = -18'sd27659;
      {3'd3, 6'd29}: legendre = -18'sd19697;
      {3'd3, 6'd30}: legendre = -18'sd3193;
      {3'd3, 6'd31}: legendre = 18'sd24289;
      {3'd3, 6'd32}: legendre = 18'sd65536;
      {3'd4, 6'd0}: legendre = 18'sd65536;
      {3'd4, 6'd1}: legendre = 18'sd64262;
      {3'd4, 6'd2}: legendre = 18'sd60505;
      {3'd4, 6'd3}: legendre = 18'sd54465;
      {3'd4, 6'd4}: legendre = 18'sd46461;
      {3'd4, 6'd5}: legendre = 18'sd36920;
      {3'd4, 6'd6}: legendre = 18'sd26354;
      {3'd4, 6'd7}: legendre = 18'sd15340;
      {3'd4, 6'd8}: legendre = 18'sd4486;
      {3'd4, 6'd9}: legendre = -18'sd5600;
      {3'd4, 6'd10}: legendre = -18'sd14342;
      {3'd4, 6'd11}: legendre = -18'sd21232;
      {3'd4, 6'd12}: legendre = -18'sd25865;
      {3'd4, 6'd13}: legendre = -18'sd27970;
      {3'd4, 6'd14}: legendre = -18'sd27436;
      {3'd4, 6'd15}: legendre = -18'sd24337;
      {3'd4, 6'd16}: legendre = -18'sd18944;
      {3'd4, 6'd17}: legendre = -18'sd11727;
      {3'd4, 6'd18}: legendre = -18'sd3347;
      {3'd4, 6'd19}: legendre = 18'sd5369;
      {3'd4, 6'd20}: legendre = 18'sd13473;
      {3'd4, 6'd21}: legendre = 18'sd19956;
      {3'd4, 6'd22}: legendre = 18'sd23844;
      {3'd4, 6'd23}: legendre = 18'sd24305;
      {3'd4, 6'd24}: legendre = 18'sd20806;
      {3'd4, 6'd25}: legendre = 18'sd13285;
      {3'd4, 6'd26}: legendre = 18'sd2379;
      {3'd4, 6'd27}: legendre = -18'sd10318;
      {3'd4, 6'd28}: legendre = -18'sd21946;
      {3'd4, 6'd29}: legendre = -18'sd28017;
      {3'd4, 6'd30}: legendre = -18'sd22000;
      {3'd4, 6'd31}: legendre = 18'sd5151;
      {3'd4, 6'd32}: legendre = 18'sd65536;
      default: legendre = 18'sd65536;
    endcase
  endfunction

  // Shared adder
  logic [64:0] add_a;
  logic [64:0] add_b;
  logic        add_sub;
  logic [64:0] add_sum;
  logic [2:0]  digit;
  logic        digit_zero;
  logic        digit_double;
  logic        digit_negative;
  logic [63:0] booth_addend;

  assign digit = booth[2:0];
  assign digit_zero = (digit == 3'b000) || (digit == 3'b111);
  assign digit_double = (digit == 3'b011) || (digit == 3'b100);
  assign digit_negative = digit[2];
  assign booth_addend = digit_zero ? 64'd0 : (digit_double ? 64'(multiplicand <<< 1) : 64'(multiplicand));

  always_comb begin
    add_a = {acc[63], acc};
    add_b = {booth_addend[63], booth_addend};
    add_sub = digit_negative ^ negate;
    if (state == DIV_PREP) begin
      add_a = 65'd0;
      add_b = {acc[63], acc};
      add_sub = 1'b1;
    end else if (state == DIV_STEP) begin
      add_a = {1'b0, acc};
      add_b = {1'b0, multiplicand};
      add_sub = 1'b1;
    end
  end

  assign add_sum = add_a + (add_b ^ {65{add_sub}}) + 65'(add_sub);

  // Quotient and table word
  logic [31:0]        magnitude;
  logic signed [31:0] coefficient;
  logic signed [37:0] rounded;
  logic signed [38:0] slope [2];
  logic [15:0]        gain_word [2];
  logic [15:0]        slope_word [2];

  // The divider keeps its remainder in acc, its divisor in multiplicand and its quotient in booth
  assign quotient = booth[31:0];
  assign magnitude = quotient[31] ? 32'h7fff_ffff : quotient;
  assign coefficient = negative ? -$signed(magnitude) : $signed(magnitude);
  assign rounded = $signed(acc[63:26]) + 38'(acc[25]);

  function automatic logic [15:0] saturate16(input logic signed [38:0] value);
    if (value > 39'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -39'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_word
    assign slope[p] = 39'(point[p]) - 39'(previous[p]);
    assign gain_word[p] = saturate16(39'(previous[p]));
    assign slope_word[p] = saturate16(slope[p]);
  end

  // Operands of each product
  logic signed [31:0] r_part;
  logic signed [31:0] c_part;
  logic               subtract;

  always_comb begin
    if (term == 1'b0) begin
      r_part = mem_rdata[31:0];
      c_part = part ? mem_rdata[63:32] : mem_rdata[31:0];
      subtract = 1'b1;
    end else begin
      r_part = mem_rdata[63:32];
      c_part = part ? mem_rdata[31:0] : mem_rdata[63:32];
      subtract = part;
    end
  end

  assign diag_index = k;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            k <= 4'd13;
            part <= 1'b0;
            state <= SUB_START;
          end
        end

        // back-substitution, one part of one coefficient at a time
        SUB_START: begin
          state <= SUB_LOAD;
        end
        SUB_LOAD: begin
          acc <= 64'($signed(part ? mem_rdata[63:32] : mem_rdata[31:0])) <<< 24;
          j <= k + 4'd1;
          state <= SUB_LOOP;
        end
        SUB_LOOP: begin
          term <= 1'b0;
          if (j == 4'd14) begin
            state <= DIV_PREP;
          end else begin
            state <= SUB_READ_R;
          end
        end
        SUB_READ_R: begin
          state <= SUB_READ_C;
        end
        SUB_READ_C: begin
          multiplicand <= 64'(r_part);
          state <= SUB_SETUP;
        end
        SUB_SETUP: begin
          booth <= {c_part, 1'b0};
          negate <= subtract;
          steps <= 5'd16;
          state <= SUB_MUL;
        end
        SUB_MUL: begin
          acc <= add_sum[63:0];
          multiplicand <= multiplicand <<< 2;
          booth <= 33'($signed(booth) >>> 2);
          steps <= steps - 5'd1;
          if (steps == 5'd1) begin
            if (term == 1'b0) begin
              term <= 1'b1;
              state <= SUB_READ_R;
            end else begin
              j <= j + 4'd1;
              state <= SUB_LOOP;
            end
          end
        end
        DIV_PREP: begin
          negative <= acc[63];
          acc <= acc[63] ? add_sum[63:0] : acc;
          multiplicand <= {2'd0, diagonal[30:0], 31'd0};
          booth <= 33'd0;
          steps <= 5'd0;
          if (diagonal == 32'sd0) begin
            state <= DIV_SIGN;
          end else begin
            state <= DIV_STEP;
          end
        end
        DIV_STEP: begin
          if (!add_sum[64]) begin
            acc <= add_sum[63:0];
          end
          booth <= {1'b0, booth[30:0], ~add_sum[64]};
          multiplicand <= multiplicand >> 1;
          steps <= steps + 5'd1;
          if (steps == 5'd31) begin
            state <= DIV_SIGN;
          end
        end
        DIV_SIGN: begin
          if (part == 1'b0) begin
            a_re_hold <= coefficient;
            part <= 1'b1;
            state <= SUB_START;
          end else begin
            state <= SUB_WRITE;
          end
        end
        SUB_WRITE: begin
          part <= 1'b0;
          if (k == 4'd0) begin
            state <= TBL_WAIT;
          end else begin
            k <= k - 4'd1;
            state <= SUB_START;
          end
        end

        // table evaluation once the idle halves may be written
        TBL_WAIT: begin
          if (tables_writable) begin
            tap <= 2'd0;
            bin <= 6'd0;
            part <= 1'b0;
            state <= TBL_START;
          end
        end
        TBL_START: begin
          acc <= 64'sd0;
          order <= 3'd0;
          state <= TBL_READ;
        end
        TBL_READ: begin
          state <= TBL_LATCH;
        end
        TBL_LATCH: begin
          multiplicand <= 64'($signed(part ? mem_rdata[63:32] : mem_rdata[31:0]));
          booth <= {32'(legendre(order, bin)), 1'b0};
          negate <= 1'b0;
          steps <= 5'd9;
          state <= TBL_MUL;
        end
        TBL_MUL: begin
          acc <= add_sum[63:0];
          multiplicand <= multiplicand <<< 2;
          booth <= 33'($signed(booth) >>> 2);
          steps <= steps - 5'd1;
          if (steps == 5'd1) begin
            order <= order + 3'd1;
            if (order + 3'd1 == tap_orders(tap)) begin
              state <= TBL_POINT;
            end else begin
              state <= TBL_READ;
            end
          end
        end
        TBL_POINT: begin
          point[part] <= rounded;
          part <= ~part;
          if (part) begin
            state <= TBL_EMIT;
          end else begin
            state <= TBL_START;
          end
        end
        TBL_EMIT: begin
          previous[0] <= point[0];
          previous[1] <= point[1];
          if (bin == 6'd32) begin
            bin <= 6'd0;
            tap <= tap + 2'd1;
            if (tap == 2'(TAPS - 1)) begin
              state <= FINISH;
            end else begin
              state <= TBL_START;
            end
          end else begin
            bin <= bin + 6'd1;
            state <= TBL_START;
          end
        end
        FINISH: begin
          done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Macro accesses
  always_comb begin
    mem_ce = 1'b0;
    mem_we = 1'b0;
    mem_addr = r_address(k, j);
    mem_wdata = {coefficient, a_re_hold};
    case (state)
      SUB_START: begin
        mem_ce = 1'b1;
        mem_addr = Z_BASE + 7'(k);
      end
      SUB_READ_R: begin
        mem_ce = 1'b1;
      end
      SUB_READ_C: begin
        mem_ce = 1'b1;
        mem_addr = COEF_BASE + 7'(j);
      end
      DIV_SIGN: begin
        mem_ce = part;
        mem_we = part;
        mem_addr = COEF_BASE + 7'(k);
      end
      TBL_READ: begin
        mem_ce = 1'b1;
        mem_addr = COEF_BASE + 7'(tap_base(tap)) + 7'(order);
      end
      default: begin
      end
    endcase
  end

  // Table writes, bin b - 1 once the point of bin b is known
  assign tbl_wen = (state == TBL_EMIT) && (bin != 6'd0);
  assign tbl_tap = tap;
  assign tbl_waddr = {1'b0, 5'(bin - 6'd1)};
  assign tbl_wdata = {slope_word[1], slope_word[0], gain_word[1], gain_word[0]};

endmodule
