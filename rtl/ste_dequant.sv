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

  localparam int LATENCY = 3;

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

  // The product is kept in carry-save form for one stage, so that neither stage holds a full
  // 16 x 8 multiplier. Rows are 24 bits wide and wrap, which is exact because the product fits.
  typedef logic [23:0] row_t;

  // 3:2 compressor row, returned as {carry, sum}
  function automatic logic [47:0] compress(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  row_t rows [8];
  row_t level1 [6];
  row_t level2 [4];
  row_t level3 [3];
  row_t product_sum;
  row_t product_carry;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rows[j] = in_scale[j] ? row_t'($signed(in_latent)) << j : '0;
    end
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    level1[4] = rows[6];
    level1[5] = rows[7];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {product_carry, product_sum} = compress(level3[0], level3[1], level3[2]);
  end

  // carry-save product
  logic       partial_valid;
  logic [4:0] partial_shift;
  row_t       partial_sum;
  row_t       partial_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_shift <= in_shift;
    partial_sum <= product_sum;
    partial_carry <= product_carry;
  end

  // scale
  logic               scale_valid;
  logic [4:0]         scale_shift;
  logic signed [23:0] scale_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_shift <= partial_shift;
    scale_product <= partial_sum + partial_carry;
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
