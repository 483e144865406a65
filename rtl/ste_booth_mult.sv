// Radix-4 Booth partial products of one signed INT8 x INT8 multiply
//
// The product is left as five unresolved rows so that the lane can compress all its products
// in one carry-save tree. Rows 0 to 3 hold the Booth digits of the multiplier times the
// multiplicand at weights 4^i, each with its sign bit inverted, and row 4 holds the negate bits.
// Inverting the sign bits instead of extending them adds a fixed 0x5500 to the sum of the rows,
// which the lane takes out once for all its multipliers.

module ste_booth_mult (
  input  logic [7:0]       multiplicand,
  input  logic [7:0]       multiplier,
  output logic [4:0][15:0] rows
);

  logic [8:0] recode;
  logic [3:0] negate;

  assign recode = {multiplier, 1'b0};

  for (genvar i = 0; i < 4; i++) begin : g_digit
    logic [2:0] group;
    logic       one;
    logic       two;
    logic [8:0] magnitude;
    logic [8:0] digit_row;

    // digit select
    assign group = recode[2*i +: 3];
    assign one = group[0] ^ group[1];
    assign two = (group == 3'b011) | (group == 3'b100);
    assign negate[i] = group[2];
    assign magnitude = ({9{one}} & {multiplicand[7], multiplicand}) | ({9{two}} & {multiplicand, 1'b0});
    assign digit_row = magnitude ^ {9{negate[i]}};

    // row placement
    assign rows[i] = 16'({~digit_row[8], digit_row[7:0]}) << (2 * i);
  end

  assign rows[4] = {9'd0, negate[3], 1'b0, negate[2], 1'b0, negate[1], 1'b0, negate[0]};

endmodule
