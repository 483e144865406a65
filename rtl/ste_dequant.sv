// Latent dequantizer: a = sat8(rne(l * q / 2^sh)) for one channel of the input stream

module ste_dequant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_latent,
  input  logic [7:0]  in_scale,
  input  logic [4:0]  in_shift,
  output logic        out_valid,
  output logic [7:0]  out_act
);

  localparam int LATENCY = 2;

  // The product needs 24 bits, and one more than the largest shift keeps the guard bit inside it.
  localparam int VALUE_W = 33;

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
  logic               scale_valid;
  logic [4:0]         scale_shift;
  logic signed [23:0] scale_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_shift <= in_shift;
    scale_product <= $signed(in_latent) * $signed({1'b0, in_scale});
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
    out_act <= round_saturate(VALUE_W'(scale_product), scale_shift);
  end

endmodule
