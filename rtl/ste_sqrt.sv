// Square root of a norm sum as a 9-bit mantissa and an exponent, r = out_mant * 2^(out_exp - 8)
//
// The first stage finds the leading nonzero base-4 digit of n and shifts n left by an even amount,
// so the radicand lies in [2^20, 2^22) and the exponent e is the digit's index. Five stages then
// develop two root bits each by restoring digit-by-digit extraction, and the last stage takes the
// eleventh bit and rounds the 11-bit root to 9 bits with guard, sticky and round half to even,
// renormalizing when the mantissa carries out to 512. n <= 0 gives the zero flag.

module ste_sqrt #(
  parameter int TAG_W = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [31:0]      in_n,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [8:0]       out_mant,
  output logic [3:0]       out_exp,
  output logic             out_zero,
  output logic [TAG_W-1:0] out_tag
);

  localparam int LATENCY = 7;
  localparam int ROOT_STAGES = 5;

  // One restoring step: bring down the next radicand digit and try root bit 1. The remainder never
  // exceeds 2 * root, so it fits 11 bits until the last step and the trial fits 13 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [22:0] root_step(input logic [11:0] remainder, input logic [10:0] root,
                                            input logic [1:0] digit);
    logic [12:0] trial_remainder;
    logic [12:0] trial;
    logic [13:0] difference;
    trial_remainder = {remainder[10:0], digit};
    trial = {root[10:0], 2'b01};
    difference = {1'b0, trial_remainder} - {1'b0, trial};
    if (difference[13]) begin
      return {trial_remainder[11:0], root[9:0], 1'b0};
    end
    return {difference[11:0], root[9:0], 1'b1};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // normalize
  logic [10:0] digit_nonzero;
  logic [3:0]  leading_digit;
  logic        nonpositive;
  logic [21:0] normalized;

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      digit_nonzero[k] = |in_n[2*k +: 2];
    end
  end

  always_comb begin
    leading_digit = '0;
    for (int k = 0; k < 11; k++) begin
      if (digit_nonzero[k]) begin
        leading_digit = 4'(k);
      end
    end
  end

  assign nonpositive = in_n[31] | ~|in_n[30:0];
  assign normalized = in_n[21:0] << (5'd20 - {leading_digit, 1'b0});

  logic [ROOT_STAGES:0]   stage_valid;
  logic [TAG_W-1:0]       stage_tag [ROOT_STAGES+1];
  logic [3:0]             stage_exp [ROOT_STAGES+1];
  logic                   stage_zero [ROOT_STAGES+1];
  logic [21:0]            stage_radicand [ROOT_STAGES+1];
  logic [11:0]            stage_remainder [ROOT_STAGES+1];
  logic [10:0]            stage_root [ROOT_STAGES+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= in_tag;
    stage_exp[0] <= leading_digit;
    stage_zero[0] <= nonpositive;
    stage_radicand[0] <= normalized;
    stage_remainder[0] <= '0;
    stage_root[0] <= '0;
  end

  // root bits 10 down to 1, two a stage
  for (genvar s = 1; s <= ROOT_STAGES; s++) begin : g_root
    logic [22:0] first_step;
    logic [22:0] second_step;

    assign first_step = root_step(stage_remainder[s-1], stage_root[s-1], stage_radicand[s-1][21:20]);
    assign second_step = root_step(first_step[22:11], first_step[10:0], stage_radicand[s-1][19:18]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      stage_tag[s] <= stage_tag[s-1];
      stage_exp[s] <= stage_exp[s-1];
      stage_zero[s] <= stage_zero[s-1];
      stage_radicand[s] <= {stage_radicand[s-1][17:0], 4'b0000};
      stage_remainder[s] <= second_step[22:11];
      stage_root[s] <= second_step[10:0];
    end
  end

  // last root bit and rounding
  logic [22:0] last_step;
  logic [10:0] root;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [9:0]  rounded;
  logic [8:0]  mantissa;
  logic [3:0]  exponent;

  assign last_step = root_step(stage_remainder[ROOT_STAGES], stage_root[ROOT_STAGES],
                               stage_radicand[ROOT_STAGES][21:20]);
  assign root = last_step[10:0];
  assign guard = root[1];
  assign sticky = root[0] | (|last_step[22:11]);
  assign round_up = guard & (sticky | root[2]);
  assign rounded = {1'b0, root[10:2]} + {9'd0, round_up};
  assign mantissa = rounded[9] ? 9'd256 : rounded[8:0];
  assign exponent = stage_exp[ROOT_STAGES] + {3'b000, rounded[9]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[ROOT_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= stage_tag[ROOT_STAGES];
    out_zero <= stage_zero[ROOT_STAGES];
    out_mant <= stage_zero[ROOT_STAGES] ? 9'd0 : mantissa;
    out_exp <= stage_zero[ROOT_STAGES] ? 4'd0 : exponent;
  end

endmodule
