// Normalizer output stage: y = sat8(rne(x * M * 2^e / 2^(s2 + 8))), or 0 when the root is zero

module ste_norm_output #(
  parameter int TAG_W = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [7:0]       in_x,
  input  logic [8:0]       in_mant,
  input  logic [3:0]       in_exp,
  input  logic             in_zero,
  input  logic [4:0]       in_s2,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [7:0]       out_y,
  output logic [TAG_W-1:0] out_tag
);

  localparam int LATENCY = 2;

  // |x * M| < 2^16 and the left shift is at most 7 for any 4-bit exponent. Right shifts beyond 20
  // give the same result as 20, because the value is then below a quarter of the rounding step.
  localparam int VALUE_W = 25;
  localparam int MAX_SHIFT = 20;

  function automatic logic [7:0] round_saturate(input logic signed [VALUE_W-1:0] value,
                                                input logic [4:0] shift);
    logic signed [VALUE_W-1:0] quotient;
    logic [VALUE_W-1:0]        half;
    logic [VALUE_W-1:0]        below_half;
    logic                      guard;
    logic                      sticky;
    logic                      round_up;
    logic                      fits;
    quotient = value >>> shift;
    half = (shift == 0) ? '0 : VALUE_W'(1) << (shift - 1'b1);
    below_half = half - (shift != 0 ? VALUE_W'(1) : VALUE_W'(0));
    guard = |(value & half);
    sticky = |(value & below_half);
    round_up = guard & (sticky | quotient[0]);
    fits = (&quotient[VALUE_W-1:7]) | ~|quotient[VALUE_W-1:7];
    if (!fits) begin
      return quotient[VALUE_W-1] ? 8'h80 : 8'h7f;
    end
    if (round_up && quotient[7:0] == 8'h7f) begin
      return 8'h7f;
    end
    return quotient[7:0] + {7'd0, round_up};
  endfunction

  // scale and net shift
  logic signed [17:0] product_next;
  logic signed [6:0]  net_shift;

  assign product_next = $signed(in_x) * $signed({1'b0, in_mant});
  assign net_shift = $signed({2'b00, in_s2}) + 7'sd8 - $signed({3'b000, in_exp});

  logic               scale_valid;
  logic               scale_zero;
  logic [TAG_W-1:0]   scale_tag;
  logic signed [17:0] scale_product;
  logic [2:0]         scale_left;
  logic [4:0]         scale_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_zero <= in_zero;
    scale_tag <= in_tag;
    scale_product <= product_next;
    if (net_shift < 0) begin
      scale_left <= 3'(-net_shift);
      scale_right <= '0;
    end else begin
      scale_left <= '0;
      scale_right <= (net_shift > 7'sd20) ? 5'(MAX_SHIFT) : 5'(net_shift);
    end
  end

  // round and saturate
  logic signed [VALUE_W-1:0] scaled;

  assign scaled = VALUE_W'(scale_product) <<< scale_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= scale_tag;
    out_y <= scale_zero ? 8'd0 : round_saturate(scaled, scale_right);
  end

endmodule
