// Pipelined complex Givens rotator of the coefficient engine.
// Every element passes a phase CORDIC (A) on its complex value and then one real CORDIC (B)
// against the stored R entry given as the operand, the real parts first and the imaginary parts
// in the next cycle. The leading element of a step vectors A and B, and each stage keeps its
// directions in one of four sets (row slot, step parity) for the elements of that step that
// follow it.

`timescale 1ns/1ps

module dpd_engine_rotator #(
  parameter int ITERATIONS = 16,
  parameter int PER_STAGE  = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         forget_k,

  input  logic               issue_valid,
  input  logic [8:0]         issue_tag,
  input  logic signed [23:0] issue_re,
  input  logic signed [23:0] issue_im,

  output logic               read_valid,
  output logic [7:0]         read_index,
  output logic               operand_valid,
  output logic [7:0]         operand_index,
  input  logic signed [31:0] operand_re,
  input  logic signed [31:0] operand_im,

  output logic               out_valid,
  output logic [8:0]         out_tag,
  output logic signed [31:0] out_x_re,
  output logic signed [31:0] out_x_im,
  output logic signed [23:0] out_y_re,
  output logic signed [23:0] out_y_im,
  output logic               pipe_busy
);

  localparam int STAGES = ITERATIONS / PER_STAGE;
  localparam int AW = 26;
  localparam int BW = 32;

  // Tag fields: [8] row slot, [7:4] step k, [3:0] column j
  // Issue stage
  logic               s0_valid;
  logic [8:0]         s0_tag;
  logic signed [23:0] s0_re;
  logic signed [23:0] s0_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_tag <= issue_tag;
    s0_re <= issue_re;
    s0_im <= issue_im;
  end

  // Half-plane fold of the phase CORDIC
  logic [3:0] flip_set;
  logic       flip_now;
  logic signed [AW-1:0] a_in_x;
  logic signed [AW-1:0] a_in_y;

  assign flip_now = (s0_tag[7:4] == s0_tag[3:0]) ? s0_re[23] : flip_set[{s0_tag[8], s0_tag[4]}];
  assign a_in_x = flip_now ? ~AW'(s0_re) : AW'(s0_re);
  assign a_in_y = flip_now ? ~AW'(s0_im) : AW'(s0_im);

  always_ff @(posedge clk) begin
    if (s0_valid && (s0_tag[7:4] == s0_tag[3:0])) begin
      flip_set[{s0_tag[8], s0_tag[4]}] <= flip_now;
    end
  end

  // Phase CORDIC stages: a_*[s] is the input of stage s, and a_*_q[s] its output register
  logic                 a_valid   [STAGES+1];
  logic [8:0]           a_tag     [STAGES+1];
  logic signed [AW-1:0] a_x       [STAGES+1];
  logic signed [AW-1:0] a_y       [STAGES+1];
  logic                 a_valid_q [STAGES];
  logic [8:0]           a_tag_q   [STAGES];
  logic signed [AW-1:0] a_x_q     [STAGES];
  logic signed [AW-1:0] a_y_q     [STAGES];

  assign a_valid[0] = s0_valid;
  assign a_tag[0] = s0_tag;
  assign a_x[0] = a_in_x;
  assign a_y[0] = a_in_y;

  for (genvar s = 0; s < STAGES; s++) begin : g_phase
    logic [PER_STAGE-1:0] direction_set [4];
    logic [PER_STAGE-1:0] directions;
    logic signed [AW-1:0] x_lane [1];
    logic signed [AW-1:0] y_lane [1];
    logic signed [AW-1:0] x_next [1];
    logic signed [AW-1:0] y_next [1];

    assign x_lane[0] = a_x[s];
    assign y_lane[0] = a_y[s];

    dpd_cordic_stage #(
      .WIDTH (AW),
      .FIRST (s * PER_STAGE),
      .COUNT (PER_STAGE),
      .LANES (1)
    ) u_stage (
      .x_in           (x_lane),
      .y_in           (y_lane),
      .vectoring      ((a_tag[s][7:4] == a_tag[s][3:0])),
      .directions_in  (direction_set[{a_tag[s][8], a_tag[s][4]}]),
      .x_out          (x_next),
      .y_out          (y_next),
      .directions_out (directions)
    );

    always_ff @(posedge clk) begin
      if (a_valid[s] && (a_tag[s][7:4] == a_tag[s][3:0])) begin
        direction_set[{a_tag[s][8], a_tag[s][4]}] <= directions;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        a_valid_q[s] <= 1'b0;
      end else begin
        a_valid_q[s] <= a_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      a_tag_q[s] <= a_tag[s];
      a_x_q[s] <= x_next[0];
      a_y_q[s] <= y_next[0];
    end

    assign a_valid[s+1] = a_valid_q[s];
    assign a_tag[s+1] = a_tag_q[s];
    assign a_x[s+1] = a_x_q[s];
    assign a_y[s+1] = a_y_q[s];
  end

  // Port read and operand select taps
  assign read_valid = a_valid[2];
  assign read_index = a_tag[2][7:0];
  assign operand_valid = a_valid[3];
  assign operand_index = a_tag[3][7:0];

  logic signed [BW-1:0] operand_re_q;
  logic signed [BW-1:0] operand_im_q;

  always_ff @(posedge clk) begin
    operand_re_q <= operand_re;
    operand_im_q <= operand_im;
  end

  // Real rotation stages. The real parts pass first and the imaginary parts follow one cycle
  // later, so the element in the A output register and its operand are held for that cycle.
  logic                 second_lane;
  logic [8:0]           second_tag;
  logic signed [AW-1:0] second_y;
  logic signed [BW-1:0] second_operand;
  logic                 two_lanes;

  assign two_lanes = a_tag[STAGES][7:4] != a_tag[STAGES][3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_lane <= 1'b0;
    end else begin
      second_lane <= a_valid[STAGES] && two_lanes;
    end
  end

  always_ff @(posedge clk) begin
    second_tag <= a_tag[STAGES];
    second_y <= a_y[STAGES];
    second_operand <= operand_im_q;
  end

  logic                 b_valid   [STAGES+1];
  logic                 b_lane    [STAGES+1];
  logic [8:0]           b_tag     [STAGES+1];
  logic signed [BW-1:0] b_x       [STAGES+1];
  logic signed [BW-1:0] b_y       [STAGES+1];
  logic                 b_valid_q [STAGES];
  logic                 b_lane_q  [STAGES];
  logic [8:0]           b_tag_q   [STAGES];
  logic signed [BW-1:0] b_x_q     [STAGES];
  logic signed [BW-1:0] b_y_q     [STAGES];

  assign b_valid[0] = a_valid[STAGES] || second_lane;
  assign b_lane[0] = second_lane;
  assign b_tag[0] = second_lane ? second_tag : a_tag[STAGES];
  assign b_x[0] = second_lane ? second_operand : operand_re_q;
  assign b_y[0] = second_lane ? BW'(second_y) : BW'(a_x[STAGES]);

  for (genvar s = 0; s < STAGES; s++) begin : g_real
    logic [PER_STAGE-1:0] direction_set [4];
    logic [PER_STAGE-1:0] directions;
    logic signed [BW-1:0] x_lane [1];
    logic signed [BW-1:0] y_lane [1];
    logic signed [BW-1:0] x_next [1];
    logic signed [BW-1:0] y_next [1];

    assign x_lane[0] = b_x[s];
    assign y_lane[0] = b_y[s];

    dpd_cordic_stage #(
      .WIDTH (BW),
      .FIRST (s * PER_STAGE),
      .COUNT (PER_STAGE),
      .LANES (1)
    ) u_stage (
      .x_in           (x_lane),
      .y_in           (y_lane),
      .vectoring      ((b_tag[s][7:4] == b_tag[s][3:0])),
      .directions_in  (direction_set[{b_tag[s][8], b_tag[s][4]}]),
      .x_out          (x_next),
      .y_out          (y_next),
      .directions_out (directions)
    );

    always_ff @(posedge clk) begin
      if (b_valid[s] && (b_tag[s][7:4] == b_tag[s][3:0])) begin
        direction_set[{b_tag[s][8], b_tag[s][4]}] <= directions;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        b_valid_q[s] <= 1'b0;
      end else begin
        b_valid_q[s] <= b_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      b_lane_q[s] <= b_lane[s];
      b_tag_q[s] <= b_tag[s];
      b_x_q[s] <= x_next[0];
      b_y_q[s] <= y_next[0];
    end

    assign b_valid[s+1] = b_valid_q[s];
    assign b_lane[s+1] = b_lane_q[s];
    assign b_tag[s+1] = b_tag_q[s];
    assign b_x[s+1] = b_x_q[s];
    assign b_y[s+1] = b_y_q[s];
  end

  // Gain compensation and forgetting factor. A leading element has no imaginary lane, so it
  // leaves one cycle earlier than the others.
  logic signed [31:0] comp_x;
  logic signed [23:0] comp_y;
  logic               leaving;
  logic               real_part;

  dpd_engine_compensate u_compensate (
    .forget_k (forget_k),
    .x_in     (b_x[STAGES]),
    .y_in     (b_y[STAGES]),
    .x_out    (comp_x),
    .y_out    (comp_y)
  );

  assign real_part = b_valid[STAGES] && !b_lane[STAGES];
  assign leaving = b_valid[STAGES] && (b_lane[STAGES] || (b_tag[STAGES][7:4] == b_tag[STAGES][3:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= leaving;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= b_tag[STAGES];
    if (real_part) begin
      out_x_re <= comp_x;
      out_y_re <= comp_y;
    end else begin
      out_x_im <= comp_x;
      out_y_im <= comp_y;
    end
  end

  // The scheduler never issues in the cycle after an element with two lanes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(second_lane && a_valid[STAGES]));
    end
  end

  // Occupancy
  always_comb begin
    pipe_busy = s0_valid | out_valid | second_lane;
    for (int s = 1; s <= STAGES; s++) begin
      pipe_busy = pipe_busy | a_valid[s] | b_valid[s];
    end
  end

endmodule
