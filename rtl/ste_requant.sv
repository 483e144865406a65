// Requantizer: x = sat8(rne(acc * m1 / 2^s1)) for one lane's finished sums

module ste_requant #(
  parameter int TAG_W = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [31:0]      in_acc,
  input  logic [7:0]       in_m1,
  input  logic [4:0]       in_s1,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [7:0]       out_x,
  output logic [TAG_W-1:0] out_tag
);

  localparam int LATENCY = 2;
  localparam int VALUE_W = 41;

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

  // scale
  logic                      scale_valid;
  logic [TAG_W-1:0]          scale_tag;
  logic [4:0]                scale_shift;
  logic signed [VALUE_W-1:0] scale_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_tag <= in_tag;
    scale_shift <= in_s1;
    scale_product <= $signed(in_acc) * $signed({1'b0, in_m1});
  end

  // round and saturate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= scale_tag;
    out_x <= round_saturate(scale_product, scale_shift);
  end

endmodule
